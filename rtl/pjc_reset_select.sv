module pjc_reset_select (
  input  logic scan_mode,
  input  logic port_rst_n,
  input  logic sync_rst_n,
  output logic rst
);

  logic mission_mode;

  // Kit cells, because synthesis maps the plain selection with a consensus term through which the reset
  // port still reaches the local reset registers in mission mode. Test mode hands the port straight through.
  INVx1_ASAP7_75t_L u_reset_invert (
    .A(scan_mode),
    .Y(mission_mode)
  );

  AOI22x1_ASAP7_75t_L u_reset_select (
    .A1(scan_mode),
    .A2(port_rst_n),
    .B1(mission_mode),
    .B2(sync_rst_n),
    .Y(rst)
  );

endmodule
