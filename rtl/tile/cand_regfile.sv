// Candidate store of one set, one 48-bit word and a present bit per user.
module cand_regfile #(
  parameter int NUM_USERS = 32
) (
  input  logic                        clk_core,

  input  logic                        write,
  input  logic [4:0]                  write_user,
  input  logic [47:0]                 write_data,
  input  logic                        write_present,

  input  logic [4:0]                  read_a,
  output logic [47:0]                 data_a,
  output logic                        present_a,
  input  logic [4:0]                  read_b,
  output logic [47:0]                 data_b,
  output logic                        present_b,

  output logic [NUM_USERS-1:0]        present,
  output logic [NUM_USERS-1:0][11:0]  beams   // beam 1 over beam 2
);

  // Word layout: weight 47:32, beam 1 31:26, power 1 25:16, beam 2 15:10, power 2 9:0.
  logic [NUM_USERS-1:0][47:0] entry;

  // STORAGE, ONE ENABLE PER USER
  for (genvar u = 0; u < NUM_USERS; u++) begin : g_user
    always_ff @(posedge clk_core) begin
      if (write && (write_user == 5'(u))) begin
        entry[u] <= write_data;
        present[u] <= write_present;
      end
    end

    assign beams[u] = {entry[u][31:26], entry[u][15:10]};
  end

  // PAIR READ PORTS
  // Written as decoded selects and an OR of the selected entries, which maps to AND-OR cells.
  always_comb begin
    data_a = '0;
    present_a = 1'b0;
    data_b = '0;
    present_b = 1'b0;
    for (int u = 0; u < NUM_USERS; u++) begin
      data_a = data_a | ({48{read_a == 5'(u)}} & entry[u]);
      present_a = present_a | ((read_a == 5'(u)) & present[u]);
      data_b = data_b | ({48{read_b == 5'(u)}} & entry[u]);
      present_b = present_b | ((read_b == 5'(u)) & present[u]);
    end
  end

endmodule
