module pjc_reset_select (
  input  logic scan_mode,
  input  logic port_rst_n,
  input  logic sync_rst_n,
  output logic rst
);

  // test mode hands the reset port straight to the local reset registers
  assign rst = scan_mode ? !port_rst_n : !sync_rst_n;

endmodule
