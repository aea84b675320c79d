// ----------------------------------------------------------------------
// gate_activity.sv    Enable duty of every clock gate in a run
// ----------------------------------------------------------------------

module gate_activity (
  input logic clk,
  input logic enable
);

  longint unsigned cycles  = 0;
  longint unsigned enabled = 0;

  always @(posedge clk) begin
    cycles  <= cycles + 1;
    enabled <= enabled + longint'(enable);
  end

  final
    $display("GATE %m %0d %0d", enabled, cycles);

endmodule

bind clock_gate gate_activity u_activity (.clk (clk), .enable (enable));
