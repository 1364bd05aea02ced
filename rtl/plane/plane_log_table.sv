// Log2 mantissa table, written by make_tables.py.
module plane_log_table (
  input  logic [5:0] index,
  output logic [7:0] value
);

  // round(256 log2(1 + (i + 0.5) / 64))
  localparam logic [7:0] TABLE [64] = '{
    3, 9, 14, 20, 25, 30, 36, 41,
    46, 51, 56, 61, 66, 71, 75, 80,
    85, 89, 94, 98, 103, 107, 111, 116,
    120, 124, 128, 132, 136, 140, 144, 148,
    152, 155, 159, 163, 167, 170, 174, 178,
    181, 185, 188, 192, 195, 198, 202, 205,
    208, 212, 215, 218, 221, 224, 228, 231,
    234, 237, 240, 243, 246, 249, 252, 255
  };

  assign value = TABLE[index];

endmodule
