// Broadcast register of one channel branch.
module bus_stage (
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        load,
  input  logic [1:0]  kind_in,
  input  logic [63:0] data_in,
  output logic        valid_out,
  output logic [1:0]  kind_out,
  output logic [63:0] data_out
);

  always_ff @(posedge clk_core) begin
    if (!rst_n)
      valid_out <= 1'b0;
    else
      valid_out <= load;
  end

  // held between words, so an idle branch does not toggle
  always_ff @(posedge clk_core) begin
    if (load) begin
      kind_out <= kind_in;
      data_out <= data_in;
    end
  end

endmodule
