// Enable of a fast domain's root clock gate, clocked ahead of the gate.
module root_gate_control #(
  parameter int LOCAL_REQUESTS = 1,
  parameter int REMOTE_REQUESTS = 1
) (
  input  logic                       clk,             // domain clock without the root gate
  input  logic                       rst,
  input  logic                       rst_early,
  input  logic [LOCAL_REQUESTS-1:0]  local_request,   // from this domain or a synchronous one
  input  logic [REMOTE_REQUESTS-1:0] remote_request,  // flops of asynchronous domains
  output logic                       enable
);

  logic [REMOTE_REQUESTS-1:0] remote_request_sync;

  synchronizer #(
    .WIDTH(REMOTE_REQUESTS)
  ) u_remote_sync (
    .clk(clk),
    .rst(rst),
    .d  (remote_request),
    .q  (remote_request_sync)
  );

  // The gate opens a cycle ahead of the domain's reset and stays open while it lasts, so every flop sees it.
  always_ff @(posedge clk) begin
    if (rst) begin
      enable <= 1'b1;
    end else begin
      enable <= rst_early || (|local_request) || (|remote_request_sync);
    end
  end

endmodule
