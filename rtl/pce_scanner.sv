// Allocation scanner that gives a wave slot's owner masks in both granule maps.
module pce_scanner #(
  parameter int NUM_WCE = 2
) (
  input  logic                    clk,
  input  logic                    rst_in,

  // GRANULE MAPS
  input  logic [63:0]             rf_map_alloc,
  input  logic [319:0]            rf_map_owner,
  input  logic [63:0]             sp_map_alloc,
  input  logic [319:0]            sp_map_owner,

  // REQUESTS FROM THE WAVE CONTEXT ENGINES
  input  logic [NUM_WCE-1:0]      owner_req,
  input  logic [NUM_WCE-1:0][4:0] owner_slot,
  output logic [NUM_WCE-1:0]      owner_valid,
  output logic [63:0]             owner_rf_mask,
  output logic [63:0]             owner_sp_mask
);

  logic rst;

  always_ff @(posedge clk) begin
    rst <= rst_in;
  end

  // REQUEST SELECT
  // One request is served at a time. An engine drops its request in the cycle after owner_valid,
  // so a new one is taken only when both stages are empty.
  logic [NUM_WCE-1:0] pick;
  logic [4:0]         pick_slot;
  logic [NUM_WCE-1:0] stage_owner;  // one-hot, empty when zero
  logic               accept;

  always_comb begin
    pick = '0;
    pick_slot = '0;
    for (int i = NUM_WCE - 1; i >= 0; i--) begin
      if (owner_req[i]) begin
        pick = '0;
        pick[i] = 1'b1;
        pick_slot = owner_slot[i];
      end
    end
  end

  assign accept = (stage_owner == '0) && (owner_valid == '0) && (owner_req != '0);

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_owner <= '0;
      owner_valid <= '0;
    end else begin
      stage_owner <= accept ? pick : '0;
      owner_valid <= stage_owner;
    end
  end

  // SLOT COPIES
  // The slot is held in four registers, each driving the comparators of 16 granules in both maps,
  // so that no copy fans out to more than 32 comparators.
  logic [4:0] slot_copy [4];

  always_ff @(posedge clk) begin
    if (accept) begin
      for (int c = 0; c < 4; c++) begin
        slot_copy[c] <= pick_slot;
      end
    end
  end

  // OWNER COMPARE
  always_ff @(posedge clk) begin
    if (stage_owner != '0) begin
      for (int g = 0; g < 64; g++) begin
        owner_rf_mask[g] <= rf_map_alloc[g] && (rf_map_owner[5*g +: 5] == slot_copy[g / 16]);
        owner_sp_mask[g] <= sp_map_alloc[g] && (sp_map_owner[5*g +: 5] == slot_copy[g / 16]);
      end
    end
  end

  // CHECKS
  assert property (@(posedge clk) disable iff (rst !== 1'b0) (stage_owner & (stage_owner - 1'b1)) == '0);

endmodule
