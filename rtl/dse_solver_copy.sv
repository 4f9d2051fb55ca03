module dse_solver_copy (
  input  logic        clk,
  input  logic        solver_write,
  input  logic        solver_bank,
  input  logic [4:0]  solver_node,
  input  logic [31:0] solver_gain [3],
  input  logic        config_write,
  input  logic [1:0]  config_table,
  input  logic        config_bank,
  input  logic [4:0]  config_node,
  input  logic [31:0] config_gain,
  input  logic        read_bank,
  input  logic [4:0]  read_node,
  output logic [31:0] read_gain [3]
);

  logic [31:0] gains [2][3][32];
  logic        write_branch [3];
  logic        write_bank;
  logic [4:0]  write_node;
  logic [31:0] write_gain [3];

  // one write port; the solver's own write wins over a table write
  always_comb begin
    write_bank = solver_write ? solver_bank : config_bank;
    write_node = solver_write ? solver_node : config_node;
    for (int branch = 0; branch < 3; branch++) begin
      write_branch[branch] = solver_write || (config_write && config_table == branch[1:0]);
      write_gain[branch]   = solver_write ? solver_gain[branch] : config_gain;
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      for (int branch = 0; branch < 3; branch++) begin
        for (int node = 0; node < 32; node++) begin
          if (write_branch[branch] && write_bank == bank[0] && write_node == node[4:0]) begin
            gains[bank][branch][node] <= write_gain[branch];
          end
        end
      end
    end
  end

  // registered read of one node of all three branches
  always_ff @(posedge clk) begin
    for (int branch = 0; branch < 3; branch++) begin
      read_gain[branch] <= gains[read_bank][branch][read_node];
    end
  end

endmodule
