// Clock gate wrapper

module pcl_clock_gate (
  input  logic clk,
  input  logic rst_n,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clk
);

  // Open the gate while the domain is in reset, so that every gated flop sees the edges that apply
  // its synchronous reset.
  logic open;
  assign open = enable | ~rst_n;

  ICGx1_ASAP7_75t_L u_icg (
    .CLK (clk),
    .ENA (open),
    .SE  (scan_en),
    .GCLK(gated_clk)
  );

endmodule
