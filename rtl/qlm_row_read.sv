module qlm_row_read #(
  parameter int WIDTH = 1
) (
  input  logic [255:0]            enable,
  input  logic [255:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]        data
);

  // Each bit is a reduction over a column, which maps to a balanced tree where an OR
  // accumulated row by row would map to a chain. The callers pass decoded row enables, so
  // that no queue-number bit drives a mux tree over all the rows.
  for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_bit
    logic [255:0] column;

    always_comb begin
      for (int row = 0; row < 256; row++) begin
        column[row] = rows[row][bit_index];
      end
    end

    assign data[bit_index] = |(column & enable);
  end

endmodule
