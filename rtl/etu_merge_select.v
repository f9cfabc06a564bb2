module etu_merge_select #(
  parameter COUNT = 4
) (
  input  [COUNT*40-1:0] times,
  input  [COUNT-1:0]    valid,
  output reg [39:0]     least,
  output                found
);

  // ahead[a*COUNT+b] for a < b: entry a goes first, ties to the lower index
  wire [COUNT*COUNT-1:0] ahead;
  reg  [COUNT-1:0]       win;
  integer                k;
  integer                j;

  // one subtraction per pair, all in parallel
  genvar a;
  genvar b;
  generate
    for (a = 0; a < COUNT; a = a + 1) begin : gen_row
      for (b = 0; b < COUNT; b = b + 1) begin : gen_column
        if (a < b) begin : gen_pair
          wire [39:0] difference = times[b*40 +: 40] - times[a*40 +: 40];
          assign ahead[a*COUNT+b] = valid[a] & (~valid[b] | ~difference[39]);
        end else begin : gen_unused
          assign ahead[a*COUNT+b] = 1'b0;
        end
      end
    end
  endgenerate

  // the entry that goes ahead of every other
  always @* begin
    win = {COUNT{1'b1}};
    for (k = 0; k < COUNT; k = k + 1) begin
      for (j = 0; j < COUNT; j = j + 1) begin
        if (j > k) begin
          win[k] = win[k] & ahead[k*COUNT+j];
        end else if (j < k) begin
          win[k] = win[k] & ~ahead[j*COUNT+k];
        end
      end
    end
  end

  // one-hot select
  always @* begin
    least = 40'd0;
    for (k = 0; k < COUNT; k = k + 1) begin
      least = least | ({40{win[k]}} & times[k*40 +: 40]);
    end
  end

  assign found = |valid;

endmodule
