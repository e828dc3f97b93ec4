// Gain table, one 64x64 macro

module dpd_gain_table (
  input  logic        rclk,
  input  logic        ren,
  input  logic [5:0]  raddr,
  output logic [39:0] rdata,
  input  logic        pclk,
  input  logic        wen,
  input  logic [5:0]  waddr,
  input  logic [39:0] wdata,
  input  logic [39:0] wmask
);

  logic        wclk;
  logic [23:0] rdata_unused;

  // The write registers launch on the rising pclk edge and the macro takes
  // them on the falling one, with half a period of setup and of hold.
  assign wclk = ~pclk;

  // Word bits 63:40 are not used
  fakeregfile_64x64 u_macro (
    .rclk      (rclk),
    .ren_in    (ren),
    .raddr_in  (raddr),
    .rdata_out ({rdata_unused, rdata}),
    .wclk      (wclk),
    .wen_in    (wen),
    .waddr_in  (waddr),
    .wdata_in  ({24'd0, wdata}),
    .wmask_in  ({24'd0, wmask})
  );

endmodule
