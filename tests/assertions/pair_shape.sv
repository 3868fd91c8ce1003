// ----------------------------------------------------------------------------
// pair_shape.sv  Shape of the pair jobs that the select unit takes
// ----------------------------------------------------------------------------

// A pair job's first node has an even index, so its sibling is never on the
// left: indices strictly increase in every level's queue, and two heads that
// share a parent are 2k and 2k + 1. Under this invariant the select unit's
// first capture of a pair job loads only the left half. The checker counts
// the pair jobs that it sees, so that a run with none shows as such.
module pair_shape_check (
  input logic clk,
  input logic rst_n,
  input logic job_take,
  input logic job_pair,
  input logic job_sibling_left
);

  int unsigned pair_jobs = 0;

  always @(posedge clk) begin
    if (rst_n === 1'b1 && job_take === 1'b1) begin
      assert (!(job_pair && job_sibling_left))
        else $error("pair_shape: a pair job with its sibling on the left");
      if (job_pair === 1'b1) begin
        pair_jobs <= pair_jobs + 1;
      end
    end
  end

  final begin
    $display("pair_shape: %0d pair jobs taken", pair_jobs);
  end

endmodule

bind mpv_select pair_shape_check u_pair_shape_check (
  .clk              (clk),
  .rst_n            (rst_n),
  .job_take         (job_take),
  .job_pair         (job_pair),
  .job_sibling_left (job_sibling_left)
);
