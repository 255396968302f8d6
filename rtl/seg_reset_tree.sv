// Pipelined, replicated fan-out of synchronised resets
module seg_reset_tree #(
  parameter int INPUTS = 1,
  parameter int DEPTH = 3,
  parameter int BRANCHES = 4,
  parameter int LEAVES = 8
) (
  input  logic              clk,
  input  logic [INPUTS-1:0] reset_n,
  output logic [LEAVES-1:0] reset
);

  // Any input low asserts every leaf
  logic asserted;

  assign asserted = ~&reset_n;

  // The copies carry keep, because synthesis would otherwise merge registers
  // with the same input back into one and undo the replication.
  if (DEPTH == 1) begin : direct

    for (genvar leaf = 0; leaf < LEAVES; leaf++) begin : leaf_copy
      (* keep *)
      always_ff @(posedge clk) reset[leaf] <= asserted;
    end

  end else begin : pipelined

    logic                root;
    logic [BRANCHES-1:0] branch;

    always_ff @(posedge clk) root <= asserted;

    for (genvar index = 0; index < BRANCHES; index++) begin : branch_copy
      (* keep *)
      always_ff @(posedge clk) branch[index] <= root;
    end

    for (genvar leaf = 0; leaf < LEAVES; leaf++) begin : leaf_copy
      (* keep *)
      always_ff @(posedge clk) reset[leaf] <= branch[leaf % BRANCHES];
    end

  end

endmodule
