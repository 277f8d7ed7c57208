// Helper invariant for the proof of mutant 25
// An input names a net of the proof netlist: __ for a level of hierarchy, and _mutant for
// the mutant's copy of an instance.

// the mutant counts a reference block at beat 16, so it owns one bank less while the
// port frame's index is 1 to 16
module helpers_level1 (
  input logic [5:0] u_port_in__u_ref_frame__index,
  input logic [1:0] u_buffers__ref_owned,
  input logic [1:0] u_buffers_mutant__ref_owned
);

  logic late;

  assign late = (u_port_in__u_ref_frame__index >= 6'd1) & (u_port_in__u_ref_frame__index <= 6'd16);

  always_comb begin
    assert (u_buffers_mutant__ref_owned + 2'(late) == u_buffers__ref_owned);
  end

endmodule
