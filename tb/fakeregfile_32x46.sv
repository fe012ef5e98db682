// ============================================================================
// fakeregfile_32x46.sv  Behavioural model of the 32x46 two-port macro
// ============================================================================

`timescale 1ns/1ps

module fakeregfile_32x46 (
  output logic [45:0] rdata_out,
  input  logic [4:0]  raddr_in,
  input  logic        ren_in,
  input  logic [45:0] wdata_in,
  input  logic [4:0]  waddr_in,
  input  logic        wen_in,
  input  logic [45:0] wmask_in,
  input  logic        rclk,
  input  logic        wclk
);

  // Setup plus hold of the macro's timing view, in ns
  localparam realtime COLLISION_NS = 0.100;

  logic [45:0] mem [32];
  realtime     write_time [32];
  realtime     read_time;
  logic [4:0]  read_addr;
  logic [45:0] read_word;
  int unsigned read_count;
  int unsigned corrupt_count;

  initial begin
    for (int i = 0; i < 32; i++) begin
      write_time[i] = -1.0e9;
    end
    read_time     = -1.0e9;
    read_addr     = '0;
    read_count    = 0;
    corrupt_count = 32'hffff_ffff;
  end

  // Masked write. A write within the window of the last read of the same
  // word corrupts that read.
  always @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in]        <= (wdata_in & wmask_in) | (mem[waddr_in] & ~wmask_in);
      write_time[waddr_in] <= $realtime;
      if (($realtime - read_time) < COLLISION_NS && read_addr == waddr_in) begin
        corrupt_count <= read_count;
      end
    end
  end

  // Registered read. A read within the window of a write to the same word
  // returns a word that is neither the old nor the new one.
  always @(posedge rclk) begin
    read_time  <= $realtime;
    read_addr  <= raddr_in;
    read_count <= read_count + 1;
    if (!ren_in) begin
      read_word <= 'x;
    end else if (($realtime - write_time[raddr_in]) < COLLISION_NS) begin
      read_word <= ~mem[raddr_in] ^ {23{2'b01}};
    end else begin
      read_word <= mem[raddr_in];
    end
  end

  assign rdata_out = (corrupt_count == read_count) ? ~read_word ^ {23{2'b10}} : read_word;

endmodule
