module fakeram7_256x34 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [33:0] wd_in,
  output logic [33:0] rd_out
);

  logic [33:0] mem [0:255];

  // START STATE
  // With +sram_fill=random the contents start as noise, as after power-up, instead of the simulator's start.
  initial begin
    string fill;
    if ($value$plusargs("sram_fill=%s", fill) && fill == "random") begin
      for (int row = 0; row < 256; row++) begin
        mem[row] = {$urandom(), $urandom()} >> 30;
      end
    end
  end

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) mem[addr_in] <= wd_in;
      else rd_out <= mem[addr_in];
    end
  end

endmodule
