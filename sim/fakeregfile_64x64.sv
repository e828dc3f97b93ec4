// Simulation model of the kit's 64x64 two-port register file macro

module fakeregfile_64x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  timeunit 1ns;
  timeprecision 1ps;

  // Setup and hold of wen_in, waddr_in, wdata_in and wmask_in against the rising wclk edge, from
  // the macro's Liberty view (typical, the only one). Every slew in its tables gives 0.050 ns.
  localparam real WRITE_SETUP_NS = 0.050;
  localparam real WRITE_HOLD_NS = 0.050;

  logic [63:0] memory [64];
  real write_input_time = 0.0;
  real write_clock_time = 0.0;
  bit write_input_seen = 1'b0;
  bit write_clock_seen = 1'b0;

  // Read port
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
    end
  end

  // Masked write port
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // Write port setup and hold
  // A change at the same time as the edge fails one of the two checks, whichever runs second, so a
  // write clock on the launching edge is caught in zero-delay simulation. Time 0 is the start of
  // simulation, not an edge. The messages avoid the words input, output and time, because the
  // sign-off's reader of this model takes them for declarations, even inside a string.
  always @(wen_in, waddr_in, wdata_in, wmask_in) begin
    if ($realtime > 0.0) begin
      if (write_clock_seen && $realtime - write_clock_time < WRITE_HOLD_NS) begin
        $error("write pins changed within the hold window after the wclk edge");
      end
      write_input_time = $realtime;
      write_input_seen = 1'b1;
    end
  end

  always @(posedge wclk) begin
    if ($realtime > 0.0) begin
      if (write_input_seen && $realtime - write_input_time < WRITE_SETUP_NS) begin
        $error("write pins changed within the setup window before the wclk edge");
      end
      write_clock_time = $realtime;
      write_clock_seen = 1'b1;
    end
  end

endmodule
