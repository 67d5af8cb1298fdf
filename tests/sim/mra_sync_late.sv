// Synchronizer with one more stage in the instance that +late_sync names, for a late crossing
package mra_sync_late_pkg;
  int late_instances = 0;
endpackage

module mra_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] first;
  logic [WIDTH-1:0] second;
  logic [WIDTH-1:0] third;
  bit               late = 1'b0;

  // The plusarg gives the end of the instance's hierarchical path, such as u_ahb.u_acknowledge_to_fabric.
  initial begin
    string path;
    string name;
    int    start;
    path = $sformatf("%m");
    if ($value$plusargs("late_sync=%s", name) && name.len() > 0 && path.len() >= name.len()) begin
      start = path.len() - name.len();
      if (path.substr(start, path.len() - 1) == name && (start == 0 || path[start - 1] == ".")) begin
        late = 1'b1;
        mra_sync_late_pkg::late_instances++;
        $display("late synchronizer: %s takes one more edge of its clock", path);
      end
    end
  end

  always_ff @(posedge clk) begin
    first <= d;
    second <= first;
    third <= second;
  end

  assign q = late ? third : second;

  if (mra_pkg::SYNC_STAGES != 2) begin : stage_check
    $error("mra_pkg::SYNC_STAGES differs from the two stages built here");
  end

endmodule
