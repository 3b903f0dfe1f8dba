// Core-side configuration load

module stm_config_load (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       request_toggle,
  input  logic [9:0] held_offset,
  input  logic [7:0] held_t1,
  input  logic [7:0] held_t2,
  output logic       acknowledge_toggle,
  output logic [9:0] loaded_offset,
  output logic [7:0] loaded_t1,
  output logic [7:0] loaded_t2,
  output logic       ready
);

  logic request_seen;
  logic capture;

  // Synchronize the request toggle
  stm_sync u_request_sync (
    .clk(clk),
    .rst_n(rst_n),
    .async_in(request_toggle),
    .sync_out(request_seen)
  );

  // Capture the held set on each new request, since it stays still until acknowledged
  assign capture = request_seen != acknowledge_toggle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acknowledge_toggle <= 1'b0;
      loaded_offset <= 10'd0;
      loaded_t1 <= 8'h04;
      loaded_t2 <= 8'h10;
      ready <= 1'b0;
    end else if (capture) begin
      acknowledge_toggle <= request_seen;
      loaded_offset <= held_offset;
      loaded_t1 <= held_t1;
      loaded_t2 <= held_t2;
      ready <= 1'b1;
    end
  end

endmodule
