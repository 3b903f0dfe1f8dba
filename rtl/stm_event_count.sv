// Status event counters

module stm_event_count #(
  parameter int EVENTS = 6
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [EVENTS-1:0]     events,
  output logic [EVENTS-1:0][3:0] gray
);

  logic [EVENTS-1:0][3:0] count;
  logic [EVENTS-1:0][3:0] count_next;

  // Count each event and publish the count in Gray code for the control domain
  always_comb begin
    for (int index = 0; index < EVENTS; index++) begin
      count_next[index] = count[index] + 4'(events[index]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
      gray <= '0;
    end else begin
      for (int index = 0; index < EVENTS; index++) begin
        count[index] <= count_next[index];
        gray[index] <= count_next[index] ^ (count_next[index] >> 1);
      end
    end
  end

endmodule
