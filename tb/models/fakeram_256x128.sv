// Behavioural model of fakeram_256x128

module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [127:0] mem [0:255];
  bit           hold_read;

  // Keep the read data between reads when asked. The power runs do, because the read engine
  // loads that data into its XI register whenever XI is free, and an unknown register hides
  // switching from the power analysis.
  initial hold_read = $test$plusargs("hold_read_data");

  // A write replaces the word and the read port shows the old word. An
  // unknown address or write enable spoils the whole array, as in the macro.
  always @(posedge clk) begin
    if (ce_in === 1'b1) begin
      if ($isunknown({we_in, addr_in})) begin
        for (int word = 0; word < 256; word++)
          mem[word] <= 'x;
        rd_out <= 'x;
      end else begin
        if (we_in)
          mem[addr_in] <= wd_in;
        rd_out <= mem[addr_in];
      end
    end else if (!hold_read) begin
      rd_out <= 'x;
    end
  end

endmodule
