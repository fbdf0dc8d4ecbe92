// Far-request relay register in the middle of one half of the strip

module msc_far_relay
  import msc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // partial result of the two outer stages, and the same one cycle later toward the inner stages
  input  logic                  chain_in_valid,
  input  logic [BEAT_BITS-1:0]  chain_in_data,
  output logic                  chain_out_valid,
  output logic [BEAT_BITS-1:0]  chain_out_data
);

  // pass the outer stages' beats one cycle later
  // The owner's stage passes its slice's data also between beats, so the register keeps only data
  // that comes with a valid and holds zero otherwise. A new owner's first beat can reach the inner
  // stages in the cycle after the owners change, when this register holds the old owner's last
  // cycle, so that cycle must not add stale data. The arbiter grants again only after the last
  // beat of a packet has reached the centre, so the beats of two owners never meet in the chain.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chain_out_valid <= 1'b0;
    end else begin
      chain_out_valid <= chain_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    chain_out_data <= chain_in_data & {BEAT_BITS{chain_in_valid}};
  end

endmodule
