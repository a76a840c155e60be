// Port acceptance bench at the design's lane count

`timescale 1ns/1ps

`ifndef DSR_LANES
`define DSR_LANES 6
`endif

// Read by port_accept_tb.sv, which must follow this file
`define PORT_ACCEPT_DESIGN_LANES

module port_accept_extra_tb;

  port_accept_tb #(
    .LANES (`DSR_LANES)
  ) accept_tb ();

endmodule
