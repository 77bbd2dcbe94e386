module vru_tracker
  import vru_pkg::*;
#(
  parameter int TRACKER_DEPTH = 16,
  parameter int PREFETCH_DEPTH = 4,
  localparam int SLOT_BITS = $clog2(TRACKER_DEPTH),
  localparam int REGION_BITS = ADDR_BITS - 7
) (
  input  logic                                  clk,
  input  logic                                  rst_n,

  input  logic [VAULTS-1:0]                     head_valid,
  input  logic [VAULTS-1:0]                     head_first,
  input  logic [VAULTS-1:0]                     head_last,
  input  logic [VAULTS-1:0]                     head_tracked,
  input  logic [VAULTS-1:0][REGION_BITS-1:0]    head_region,
  input  logic [VAULTS-1:0][3:0]                head_blocks,
  input  logic [VAULTS-1:0]                     next_valid,
  input  logic [VAULTS-1:0][PREFETCH_DEPTH-1:0] head_place,
  input  logic [VAULTS-1:0]                     next_on_head,
  input  logic [VAULTS-1:0][PREFETCH_DEPTH-1:0] alloc_match,
  input  logic [VAULTS-1:0][PREFETCH_DEPTH-1:0] arrive_place,
  input  logic [VAULTS-1:0][REGION_BITS-1:0]    arrive_region,
  input  logic [VAULTS-1:0][3:0]                arrive_blocks,

  input  logic [VAULTS-1:0]                     grant,
  output logic [VAULTS-1:0]                     hold,
  output logic [VAULTS-1:0]                     slot_free,
  output logic [VAULTS-1:0][SLOT_BITS-1:0]      owner_slot,

  input  logic                                  retire_valid,
  input  logic [3:0]                            retire_vault,
  input  logic [ID_BITS-1:0]                    retire_id,
  output logic                                  retire_miss
);

  function automatic logic [TRACKER_DEPTH-1:0] lowest_one(input logic [TRACKER_DEPTH-1:0] bits);
    logic [TRACKER_DEPTH-1:0] below;
    below = bits << 1;
    for (int step = 1; step < TRACKER_DEPTH; step = step * 2) begin
      below = below | (below << step);
    end
    return bits & ~below;
  endfunction

  logic [VAULTS-1:0][SLOT_BITS-1:0]     lowest_slot;
  logic [VAULTS-1:0][TRACKER_DEPTH-1:0] retire_hit;

  for (genvar v = 0; v < VAULTS; v++) begin : gen_vault
    logic [TRACKER_DEPTH-1:0] live;
    logic [TRACKER_DEPTH-1:0] head_match;
    logic [TRACKER_DEPTH-1:0] next_match;
    logic [PREFETCH_DEPTH-1:0] next_place;
    logic [TRACKER_DEPTH-1:0] lowest_free;
    logic                     alloc;
    logic                     pop;
    logic                     hold_after_pop;
    logic                     hold_in_place;
    logic [2:0]               owed_new;
    logic                     hold_q;

    // entries
    for (genvar i = 0; i < TRACKER_DEPTH; i++) begin : gen_entry
      logic                   valid;
      logic [REGION_BITS-1:0] region;
      logic [3:0]             blocks;
      logic [2:0]             owed;
      logic [PREFETCH_DEPTH-1:0] place_match;

      assign live[i] = valid;
      assign head_match[i] = valid && (place_match & head_place[v]) != '0;
      assign next_match[i] = valid && (place_match & next_place) != '0;
      assign retire_hit[v][i] = valid && retire_valid && retire_vault == 4'(v) && retire_id == ID_BITS'(i);

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          valid <= 1'b0;
        end
        else if (alloc && lowest_free[i]) begin
          valid <= 1'b1;
        end
        else if (retire_hit[v][i] && owed == 3'd1) begin
          valid <= 1'b0;
        end
      end

      // the lowest free entry takes the head's fields in every cycle, so only the valid bit waits for the grant
      always_ff @(posedge clk) begin
        if (lowest_free[i]) begin
          region <= head_region[v];
          blocks <= head_blocks[v];
          owed <= owed_new;
        end
        else if (retire_hit[v][i]) begin
          owed <= owed - 3'd1;
        end
      end

      // match bits against the prefetch places, set as an entry is allocated or a packet arrives
      // The arriving packet's compare comes from the SRAM late in the cycle, so it is the last input of the update.
      logic arrive_match;

      assign arrive_match = region == arrive_region[v] && (blocks & arrive_blocks[v]) != 4'd0;

      always_ff @(posedge clk) begin
        for (int q = 0; q < PREFETCH_DEPTH; q++) begin
          if (lowest_free[i] || arrive_place[v][q]) begin
            place_match[q] <= lowest_free[i] ? alloc_match[v][q] : arrive_match;
          end
        end
      end
    end

    // lowest free slot
    assign lowest_free = lowest_one(~live);

    always_comb begin
      lowest_slot[v] = '0;
      for (int i = 0; i < TRACKER_DEPTH; i++) begin
        lowest_slot[v] = lowest_slot[v] | (SLOT_BITS'(i) & {SLOT_BITS{lowest_free[i]}});
      end
    end

    // slot of the packet at the head, which every request of that packet carries
    // It is loaded while the head has not started, and the request side reads it in the cycle after the grant.
    always_ff @(posedge clk) begin
      if (head_first[v]) begin
        owner_slot[v] <= lowest_slot[v];
      end
    end

    assign slot_free[v] = !(&live);
    assign alloc = grant[v] && head_first[v] && head_tracked[v];
    assign owed_new = 3'(head_blocks[v][0]) + 3'(head_blocks[v][1]) + 3'(head_blocks[v][2]) + 3'(head_blocks[v][3]);

    // hold bit for the packet at the head in the next cycle
    // A packet that reaches the head without having been compared is held for that cycle.
    assign next_place = {head_place[v][PREFETCH_DEPTH-2:0], head_place[v][PREFETCH_DEPTH-1]};
    assign pop = grant[v] && head_last[v];
    assign hold_after_pop = !next_valid[v] || next_match != '0 || (head_tracked[v] && head_first[v] && next_on_head[v]);
    assign hold_in_place = !head_valid[v] || head_match != '0;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        hold_q <= 1'b1;
      end
      else begin
        hold_q <= pop ? hold_after_pop : hold_in_place;
      end
    end

    assign hold[v] = hold_q;
  end

  // a retire that finds no live entry of its vault, registered per vault before the vaults are joined
  logic [VAULTS-1:0] vault_miss;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vault_miss <= '0;
    end
    else begin
      for (int v = 0; v < VAULTS; v++) begin
        vault_miss[v] <= retire_valid && retire_vault == 4'(v) && retire_hit[v] == '0;
      end
    end
  end

  assign retire_miss = vault_miss != '0;

endmodule
