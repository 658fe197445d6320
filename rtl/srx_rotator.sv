module srx_rotator #(
  parameter int WIDTH = 12
) (
  input  logic [WIDTH-1:0] x,
  input  logic [WIDTH-1:0] y,
  input  logic [3:0]       index,
  output logic [WIDTH+5:0] rotated_x,
  output logic [WIDTH+5:0] rotated_y
);

  // x cos + y sin and y cos - x sin of the carrier table entry, where the quadrant in index[3:2]
  // only swaps and negates, and within a quadrant the coefficients are 8 and 2 or 7 and 4,
  // so no multiplier is needed
  localparam int SUM = WIDTH + 6;

  logic signed [SUM-1:0] u;
  logic signed [SUM-1:0] v;
  logic                  seven;
  logic signed [SUM-1:0] u_small;
  logic signed [SUM-1:0] v_small;
  logic signed [SUM-1:0] even_term;
  logic signed [SUM-1:0] odd_term;
  logic                  swap;
  logic                  negate_x;
  logic                  negate_y;
  logic signed [SUM-1:0] first;
  logic signed [SUM-1:0] second;

  always_comb begin
    u = index[1] ? SUM'($signed(y)) : SUM'($signed(x));
    v = index[1] ? SUM'($signed(x)) : SUM'($signed(y));
    seven = index[1] ^ index[0];
    u_small = seven ? (u <<< 2) : (u <<< 1);
    v_small = seven ? (v <<< 2) : (v <<< 1);

    // big u + small v, and big v - small u
    even_term = (u <<< 3) - (seven ? u : '0) + v_small;
    odd_term = (v <<< 3) - (seven ? v : '0) - u_small;

    swap = index[2];
    negate_x = swap ? (index[3] ^ index[1]) : index[3];
    negate_y = swap ? !index[3] : (index[3] ^ index[1]);
    first = swap ? odd_term : even_term;
    second = swap ? even_term : odd_term;
    rotated_x = negate_x ? -first : first;
    rotated_y = negate_y ? -second : second;
  end

endmodule
