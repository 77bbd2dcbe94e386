module vru_arbiter
  import vru_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  input  logic               crd_valid,
  input  logic [3:0]         crd_vault,
  input  logic               crd_retire,
  input  logic [ID_BITS-1:0] crd_id,

  input  logic [VAULTS-1:0]  head_valid,
  input  logic [VAULTS-1:0]  head_busy,
  input  logic [VAULTS-1:0]  head_first,
  input  logic [VAULTS-1:0]  head_tracked,
  input  logic [VAULTS-1:0]  head_atomic,
  input  logic [VAULTS-1:0]  hold,
  input  logic [VAULTS-1:0]  slot_free,
  input  logic               line_free,
  input  logic               wb_ready,

  output logic [VAULTS-1:0]  grant,
  output logic               grant_atomic,
  output logic               wb_grant,

  output logic               retire_valid,
  output logic [3:0]         retire_vault,
  output logic [ID_BITS-1:0] retire_id,
  input  logic               retire_miss,
  output logic               evt_crd_unexpected
);

  logic               crd_valid_q;
  logic [3:0]         crd_vault_q;
  logic               crd_retire_q;
  logic [ID_BITS-1:0] crd_id_q;
  logic [VAULTS-1:0]  credit_lost;
  logic [VAULTS-1:0]  eligible;
  logic [VAULTS-1:0]  masked;
  logic [VAULTS-1:0]  pick;
  logic [VAULTS-1:0]  above_last;
  logic [VAULTS-1:0]  above_grant;

  // credit port registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      crd_valid_q <= 1'b0;
    end
    else begin
      crd_valid_q <= crd_valid;
    end
  end

  always_ff @(posedge clk) begin
    crd_vault_q <= crd_vault;
    crd_retire_q <= crd_retire;
    crd_id_q <= crd_id;
  end

  assign retire_valid = crd_valid_q && crd_retire_q;
  assign retire_vault = crd_vault_q;
  assign retire_id = crd_id_q;

  // credit counters and eligibility
  for (genvar v = 0; v < VAULTS; v++) begin : gen_vault
    logic [CREDIT_BITS-1:0] credit;
    logic [CREDIT_BITS-1:0] credit_up;
    logic [CREDIT_BITS-1:0] credit_down;
    logic [CREDIT_BITS-1:0] credit_down2;
    logic [CREDIT_BITS-1:0] kept;
    logic [CREDIT_BITS-1:0] taken;
    logic                   returned;
    logic                   counted;
    logic                   credit_ok;

    assign returned = crd_valid_q && crd_vault_q == 4'(v);
    assign credit_lost[v] = returned && credit == '1;
    assign counted = returned && credit != '1;

    // every sum is formed from the counter alone, so the return and the grant only select
    assign credit_up = credit + CREDIT_BITS'(1);
    assign credit_down = credit - CREDIT_BITS'(1);
    assign credit_down2 = credit - CREDIT_BITS'(2);
    assign kept = counted ? credit_up : credit;

    // an atomic read takes a second credit, reserved for its write-back
    always_comb begin
      case ({head_atomic[v], counted})
        2'b00: taken = credit_down;
        2'b01: taken = credit;
        2'b10: taken = credit_down2;
        default: taken = credit_down;
      endcase
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit <= '0;
      end
      else begin
        credit <= grant[v] ? taken : kept;
      end
    end

    assign credit_ok = head_atomic[v] ? credit[CREDIT_BITS-1:1] != '0 : credit != '0;
    assign eligible[v] = !wb_ready && head_valid[v] && !head_busy[v] && (!head_first[v] || !hold[v]) && credit_ok && (!(head_first[v] && head_tracked[v]) || slot_free[v]) && (!head_atomic[v] || line_free);
  end

  // round robin
  assign masked = eligible & above_last;

  // lowest eligible vault above the last grant, else the lowest of all
  always_comb begin
    logic [2*VAULTS-1:0] both;
    logic [2*VAULTS-1:0] below;
    logic [2*VAULTS-1:0] first;
    both = {eligible, masked};
    below = both << 1;
    for (int step = 1; step < 2 * VAULTS; step = step * 2) begin
      below = below | (below << step);
    end
    first = both & ~below;
    pick = first[VAULTS-1:0] | first[2*VAULTS-1:VAULTS];
  end

  // write-backs go first, as no head is eligible while one is ready
  assign wb_grant = wb_ready;
  assign grant = pick;
  assign grant_atomic = (grant & head_atomic) != '0;

  always_comb begin
    above_grant = grant << 1;
    for (int step = 1; step < VAULTS; step = step * 2) begin
      above_grant = above_grant | (above_grant << step);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      above_last <= '1;
    end
    else if (grant != '0) begin
      above_last <= above_grant;
    end
  end

  // events
  // The retire miss comes registered per vault from the tracker, so the lost credit is registered once to meet it.
  // Both belong to the same credit, which counts once, and the event reaches the counter a cycle later.
  logic credit_lost_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_lost_q <= 1'b0;
      evt_crd_unexpected <= 1'b0;
    end
    else begin
      credit_lost_q <= credit_lost != '0;
      evt_crd_unexpected <= credit_lost_q || retire_miss;
    end
  end

endmodule
