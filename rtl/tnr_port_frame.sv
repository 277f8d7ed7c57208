// Input port: two-entry FIFO loaded from the pins, and block framing on its head.
// The FIFO entries load straight from the pins and ready is a flop that stays high while an entry is free
// after the edge, so the pins see only flops. A block whose last beat comes early is completed with zero
// beats, and a block that runs past BEATS has its extra beats dropped up to and including its last.
module tnr_port_frame #(
  parameter int WIDTH = 256,
  parameter int BEATS = 48,
  parameter int INDEX_WIDTH = 6
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   port_block,
  input  logic                   scan_en,

  input  logic [WIDTH-1:0]       pin_data,
  input  logic                   pin_valid,
  input  logic                   pin_last,
  output logic                   pin_ready,

  output logic                   beat_valid,
  output logic [INDEX_WIDTH-1:0] beat_index,
  output logic [WIDTH-1:0]       beat_data,
  input  logic                   beat_accept,

  output logic                   frame_error
);

  typedef enum logic [1:0] {
    FRAME_PASS = 2'd0,
    FRAME_PAD  = 2'd1,
    FRAME_DROP = 2'd2
  } frame_mode_t;

  logic             ready_flop;
  logic [1:0]       count;
  logic             write_pointer;
  logic             read_pointer;
  logic [WIDTH-1:0] entry_data [2];
  logic [1:0]       entry_last;
  logic             push;
  logic             pop;
  logic [1:0]       count_next;
  logic             head_valid;
  logic             head_last;
  frame_mode_t      mode;
  logic [INDEX_WIDTH-1:0] index;
  logic             take;
  logic             final_beat;

  assign pin_ready = ready_flop & ~port_block;
  assign push = pin_valid & pin_ready;

  // FIFO entries next to the pins
  for (genvar entry = 0; entry < 2; entry++) begin : g_entry
    logic             entry_clock;
    logic [WIDTH-1:0] stored;

    tnr_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (push & (write_pointer == 1'(entry))),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      stored <= pin_data;
    end

    assign entry_data[entry] = stored;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_last <= '0;
    end else if (push) begin
      entry_last[write_pointer] <= pin_last;
    end
  end

  assign head_valid = (count != 2'd0);
  assign head_last = entry_last[read_pointer];

  // framing on the FIFO head
  assign final_beat = (index == INDEX_WIDTH'(BEATS - 1));
  assign beat_valid = (mode == FRAME_PAD) | ((mode == FRAME_PASS) & head_valid);
  assign beat_index = index;
  assign beat_data = (mode == FRAME_PAD) ? '0 : entry_data[read_pointer];
  assign take = beat_valid & beat_accept;
  assign pop = ((mode == FRAME_PASS) & take) | ((mode == FRAME_DROP) & head_valid);

  always_comb begin
    frame_error = 1'b0;
    if (take && mode == FRAME_PASS) begin
      frame_error = final_beat ? ~head_last : head_last;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      mode <= FRAME_PASS;
      index <= '0;
    end else begin
      case (mode)
        FRAME_PASS: begin
          if (take) begin
            if (final_beat) begin
              index <= '0;
              if (!head_last) begin
                mode <= FRAME_DROP;
              end
            end else begin
              index <= index + 1'b1;
              if (head_last) begin
                mode <= FRAME_PAD;
              end
            end
          end
        end
        FRAME_PAD: begin
          if (take) begin
            if (final_beat) begin
              index <= '0;
              mode <= FRAME_PASS;
            end else begin
              index <= index + 1'b1;
            end
          end
        end
        default: begin
          if (head_valid && head_last) begin
            mode <= FRAME_PASS;
          end
        end
      endcase
    end
  end

  // pointers, count and ready
  assign count_next = count + {1'b0, push} - {1'b0, pop};

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= 2'd0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      ready_flop <= 1'b1;
    end else begin
      count <= count_next;
      ready_flop <= (count_next != 2'd2);
      if (push) begin
        write_pointer <= ~write_pointer;
      end
      if (pop) begin
        read_pointer <= ~read_pointer;
      end
    end
  end

`ifndef SYNTHESIS
  // checks start once the reset has acted
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      checks_on <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst && checks_on) begin
      assert (!(push && count == 2'd2 && !pop))
        else $error("port FIFO overflow");
    end
  end
`endif

endmodule
