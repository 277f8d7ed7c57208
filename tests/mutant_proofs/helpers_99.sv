// Helper invariants for the proof of mutant 99, in levels that rest on the ones below
// An input names a net of the proof netlist: __ for a level of hierarchy, and _mutant for
// the mutant's copy of an instance.

// the buffer phase runs one quad row ahead of the sequencer
module helpers_level1 (
  input logic [2:0] u_buffers__phase_row,
  input logic       u_buffers__phase_wait,
  input logic [2:0] u_seq__quad_row,
  input logic       u_seq__last_row
);

  always_comb begin
    assert (u_buffers__phase_row == u_seq__quad_row + 3'd1);
    assert (!u_buffers__phase_wait || u_seq__quad_row == 3'd7);
    assert (u_seq__last_row == (u_seq__quad_row == 3'd7));
  end

endmodule

// descriptor flag of the original and of the mutant where the block starts
module helpers_level2 (
  input logic       u_seq__row_open,
  input logic [2:0] u_seq__quad_row,
  input logic [2:0] u_seq__quad_col,
  input logic       u_seq__last_row,
  input logic       u_seq__loads_done,
  input logic       u_seq__load_frame_start,
  input logic       u_seq__frame_start,
  input logic       u_seq_mutant__frame_start
);

  always_comb begin
    if (u_seq__row_open && u_seq__quad_row == 3'd0 && u_seq__quad_col == 3'd0) begin
      assert (u_seq__frame_start == u_seq__load_frame_start);
    end
    if (u_seq__last_row && u_seq__loads_done) begin
      assert (u_seq_mutant__frame_start == u_seq__load_frame_start);
    end
  end

endmodule

// the mutant's flag at the block's first quad
module helpers_level3 (
  input logic       u_seq__row_open,
  input logic [2:0] u_seq__quad_row,
  input logic [2:0] u_seq__quad_col,
  input logic       u_seq__load_frame_start,
  input logic       u_seq_mutant__frame_start
);

  always_comb begin
    if (u_seq__row_open && u_seq__quad_row == 3'd0 && u_seq__quad_col == 3'd0) begin
      assert (u_seq_mutant__frame_start == u_seq__load_frame_start);
    end
  end

endmodule
