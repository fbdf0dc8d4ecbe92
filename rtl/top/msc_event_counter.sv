// Wide event counter

module msc_event_counter #(
  parameter int WIDTH = 32,
  parameter int GROUP = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             event_seen,
  output logic [WIDTH-1:0] count
);

  localparam int GROUPS = WIDTH / GROUP;

  // count the lowest group on every event
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count[GROUP-1:0] <= '0;
    end else begin
      count[GROUP-1:0] <= count[GROUP-1:0] + GROUP'(event_seen);
    end
  end

  // count each higher group on the carry from the bits below it
  // The register ones_below is high while every bit under its group is one. It is decided a cycle
  // ahead from those bits, so a group never waits for the carry to ripple up to it.
  for (genvar g = 1; g < GROUPS; g++) begin : g_group
    localparam int LOW = g * GROUP;

    logic ones_below;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count[LOW +: GROUP] <= '0;
        ones_below <= 1'b0;
      end else begin
        count[LOW +: GROUP] <= count[LOW +: GROUP] + GROUP'(event_seen && ones_below);
        ones_below <= event_seen ? count[LOW-1:0] == {{(LOW-1){1'b1}}, 1'b0} : &count[LOW-1:0];
      end
    end

`ifndef SYNTHESIS
    // check the carry register against the count, from the first reset on
    // A netlist simulation may start with the reset released and every register at random.
    logic reset_seen = 1'b0;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        reset_seen <= 1'b1;
      end else if (reset_seen) begin
        assert (ones_below == &count[LOW-1:0])
          else $error("%m: carry into bit %0d out of step with the count", LOW);
      end
    end
`endif
  end

endmodule
