module pjc_rf_32x46 (
  input  logic clk,
  input  logic read_enable,
  input  logic [4:0] read_addr,
  output logic [45:0] read_data,
  input  logic write_enable,
  input  logic [4:0] write_addr,
  input  logic [45:0] write_data,
  input  logic [45:0] write_mask
);

  fakeregfile_32x46 u_rf (
    .rclk      (clk),
    .ren_in    (read_enable),
    .raddr_in  (read_addr),
    .rdata_out (read_data),
    .wclk      (clk),
    .wen_in    (write_enable),
    .waddr_in  (write_addr),
    .wdata_in  (write_data),
    .wmask_in  (write_mask)
  );

endmodule
