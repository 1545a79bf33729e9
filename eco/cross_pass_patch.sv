// Patch of the cross-pass ECO

// The layout's registers give their stored values inverted, so the patch takes them so and
// leaves the inverters to synthesis
module cross_pass_patch
  import srr_pkg::*;
(
  input  logic [VERSION_BITS-1:0] base_n,
  input  logic [VERSION_BITS-1:0] next_n,
  input  logic [VERSION_BITS-1:0] candidate_n,
  input  logic [VERSION_BITS-1:0] span_n,
  input  logic                    reset,
  input  logic                    allocated_n,
  input  logic                    match_n,
  input  logic                    candidate_valid,
  output logic [VERSION_BITS-1:0] span_d,
  output logic                    candidate_valid_d
);

  logic [VERSION_BITS-1:0] next_span;
  logic                    in_window;

  version_window u_window (
    .base      (~base_n),
    .next      (~next_n),
    .candidate (~candidate_n),
    .span      (~span_n),
    .next_span (next_span),
    .in_window (in_window)
  );

  assign span_d = reset ? '0 : next_span;
  assign candidate_valid_d = candidate_valid & (in_window | (~allocated_n & ~match_n));

endmodule
