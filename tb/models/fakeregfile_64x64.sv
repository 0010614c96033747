module fakeregfile_64x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        ren_in,
  input  logic        wen_in,
  input  logic [5:0]  raddr_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  output logic [63:0] rdata_out
);

  logic [63:0]     mem [0:63];
  int              bank = -1;
  longint unsigned write_cycle = '1;
  longint unsigned read_cycle = '1;
  int              write_row = -1;
  int              read_row = -1;

  initial bank = cse_trace_pkg::register_bank($sformatf("%m"));

  // START STATE
  // With +sram_fill=random the contents start as noise, as after power-up, instead of the simulator's start.
  initial begin
    string fill;
    if ($value$plusargs("sram_fill=%s", fill) && fill == "random") begin
      for (int row = 0; row < 64; row++) begin
        mem[row] = {$urandom(), $urandom()};
      end
    end
  end

  // WRITE PORT
  always @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
      cse_trace_pkg::note_write(bank, int'(waddr_in), wmask_in, wdata_in);
      write_cycle = cse_trace_pkg::cycle;
      write_row = int'(waddr_in);
      if (read_cycle == write_cycle && read_row == write_row) cse_trace_pkg::note_hazard(bank, write_row);
    end
  end

  // READ PORT
  // The read takes the row's old contents when the same row is written at this edge.
  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= mem[raddr_in];
      cse_trace_pkg::note_read(bank, int'(raddr_in));
      read_cycle = cse_trace_pkg::cycle;
      read_row = int'(raddr_in);
      if (read_cycle == write_cycle && read_row == write_row) cse_trace_pkg::note_hazard(bank, read_row);
    end
  end

endmodule
