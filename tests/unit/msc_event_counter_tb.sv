// Event counter test

module msc_event_counter_tb;

  localparam int CYCLES = 140000;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        event_seen = 1'b0;
  logic [31:0] count;
  logic [31:0] expected;
  int          cycle = 0;

  msc_event_counter u_counter (
    .clk(clk),
    .rst_n(rst_n),
    .event_seen(event_seen),
    .count(count)
  );

  always #1 clk = ~clk;

  // keep a plain count beside the design
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expected <= '0;
    end else begin
      expected <= expected + 32'(event_seen);
    end
  end

  // drive events with gaps, and compare every cycle past the carries into bits 8 and 16
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle == 3) rst_n <= 1'b1;
    event_seen <= (cycle % 61) != 7;
    if (rst_n && count !== expected) begin
      $error("counter: %h after %0d cycles, expected %h", count, cycle, expected);
      $finish;
    end
    if (cycle % 20000 == 0) $display("counter: cycle %0d, count %h", cycle, count);
    if (cycle == CYCLES) begin
      $display("counter: PASS, count %h after %0d cycles", count, cycle);
      $finish;
    end
  end

endmodule
