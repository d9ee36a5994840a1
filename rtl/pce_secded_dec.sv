// Hsiao SEC-DED syndrome check and single-bit correction.
module pce_secded_dec #(
  parameter int DATA_WIDTH     = 64,
  parameter int CHECK_WIDTH    = 8,
  parameter bit SYNDROME_INPUT = 1'b0  // check_in already holds the syndrome
) (
  input  logic [DATA_WIDTH-1:0]  data_in,
  input  logic [CHECK_WIDTH-1:0] check_in,
  output logic [DATA_WIDTH-1:0]  data_out,
  output logic                   single_error,
  output logic                   double_error
);

  logic [CHECK_WIDTH-1:0] syndrome;
  logic [DATA_WIDTH-1:0]  flip;
  logic                   check_bit_error;

  // SYNDROME
  if (SYNDROME_INPUT) begin : g_syndrome_input
    assign syndrome = check_in;
  end else begin : g_syndrome_compute
    logic [CHECK_WIDTH-1:0] expected;

    pce_secded_enc #(
      .DATA_WIDTH  (DATA_WIDTH),
      .CHECK_WIDTH (CHECK_WIDTH)
    ) u_encode (
      .data  (data_in),
      .check (expected)
    );

    assign syndrome = expected ^ check_in;
  end

  // COLUMN MATCH
  // The encoder of a one-hot word gives that bit's column, so the decoder shares its code.
  for (genvar i = 0; i < DATA_WIDTH; i++) begin : g_column
    logic [CHECK_WIDTH-1:0] column;

    pce_secded_enc #(
      .DATA_WIDTH  (DATA_WIDTH),
      .CHECK_WIDTH (CHECK_WIDTH)
    ) u_column (
      .data  (DATA_WIDTH'(1) << i),
      .check (column)
    );

    assign flip[i] = (syndrome == column);
  end

  assign check_bit_error = (syndrome != '0) && ((syndrome & (syndrome - 1'b1)) == '0);

  // RESULT
  // An odd syndrome that matches no column comes from three or more flips and is reported
  // as uncorrectable, together with every even nonzero syndrome.
  assign data_out = data_in ^ flip;
  assign single_error = (|flip) || check_bit_error;
  assign double_error = (syndrome != '0) && !single_error;

endmodule
