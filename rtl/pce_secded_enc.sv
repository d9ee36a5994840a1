// Hsiao SEC-DED check bit generator.
module pce_secded_enc #(
  parameter int DATA_WIDTH  = 64,
  parameter int CHECK_WIDTH = 8
) (
  input  logic [DATA_WIDTH-1:0]  data,
  output logic [CHECK_WIDTH-1:0] check
);

  // CODE CONSTRUCTION
  // Data columns take the odd weights from 3 upward, lowest weight first. Within a weight
  // the column that adds least to the heaviest rows is chosen, which keeps the XOR trees even.
  function automatic logic [DATA_WIDTH*CHECK_WIDTH-1:0] build_columns();
    logic [DATA_WIDTH*CHECK_WIDTH-1:0] columns;
    logic [(1 << CHECK_WIDTH)-1:0] used;
    int row_weight [CHECK_WIDTH];
    int best;
    int best_cost;
    int cost;
    int ones;

    columns = '0;
    used = '0;
    for (int r = 0; r < CHECK_WIDTH; r++) begin
      row_weight[r] = 0;
    end

    for (int i = 0; i < DATA_WIDTH; i++) begin
      best = -1;
      best_cost = 0;
      for (int weight = 3; weight <= CHECK_WIDTH && best < 0; weight += 2) begin
        for (int candidate = 0; candidate < (1 << CHECK_WIDTH); candidate++) begin
          ones = 0;
          cost = 0;
          for (int r = 0; r < CHECK_WIDTH; r++) begin
            if (candidate[r]) begin
              ones += 1;
              cost += row_weight[r] * row_weight[r];
            end
          end
          if (ones == weight && !used[candidate] && (best < 0 || cost < best_cost)) begin
            best = candidate;
            best_cost = cost;
          end
        end
      end

      used[best] = 1'b1;
      for (int r = 0; r < CHECK_WIDTH; r++) begin
        columns[i*CHECK_WIDTH+r] = best[r];
        if (best[r]) begin
          row_weight[r] += 1;
        end
      end
    end

    return columns;
  endfunction

  localparam logic [DATA_WIDTH*CHECK_WIDTH-1:0] COLUMNS = build_columns();

  // CHECK BITS
  always_comb begin
    check = '0;
    for (int i = 0; i < DATA_WIDTH; i++) begin
      check ^= COLUMNS[i*CHECK_WIDTH +: CHECK_WIDTH] & {CHECK_WIDTH{data[i]}};
    end
  end

endmodule
