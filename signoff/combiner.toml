# ==========================================================================
# combiner.toml : sign-off configuration of the combiner level
# ==========================================================================

include = "signoff/combiner.limits.toml"
design  = "design.json"

[files]
synth = "build/flow/1_synth.v"
odb   = "build/flow/final.odb"
gds   = "build/flow/final.gds"

# ---------- memories ----------
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# ---------- decks ----------
# The kit's extra rule decks run one thread each and took over two hours on
# this die, so the main decks alone are run, as at a release of more than
# 10,000 cells. The extra decks' own run is recorded in the run records.
[decks]
extra_rules = false

# ---------- modes ----------
[[mode]]
name = "func"
sdc  = ["constraints/combiner_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/combiner_shift.sdc"]

# ---------- scan ----------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after placement; the ports stand in the RTL with outputs low"

# ---------- crossings ----------
[[crossing]]
scheme = "synchroniser"
from   = ["core_rst_n"]
to     = ["u_core_reset.stage1"]
modes  = ["func"]
reason = "the core reset is sampled at both edges by a two-stage synchronizer on core_clk, so every core clear starts at a core edge"

[[crossing]]
scheme = "synchroniser"
from   = ["ring_rst_n"]
to     = ["u_ring_reset.stage1"]
modes  = ["func"]
reason = "the ring reset is sampled at both edges by a two-stage synchronizer on ring_clk, so every ring clear starts at a ring edge"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "ring_rst_n"]
# The second stage drives q alone, and synthesis names it after q.
to     = ["u_pin_reset_ring.stage1", "u_pin_reset_ring.q"]
modes  = ["func"]
reason = "the ring side's refusal flag is cleared at once by either reset pin, so writes are refused from the fall, and released through a two-stage synchronizer on ring_clk; it only masks ready"

[[crossing]]
scheme = "reset"
from   = ["u_core_reset.stage2"]
to     = ["u_core_reset_ring.stage1", "u_core_reset_ring.q"]
modes  = ["func"]
reason = "the core reset that the core has taken clears the ring side's core reset flag, which is released through a two-stage synchronizer on ring_clk and clears the ring side synchronously"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_reset.stage2"]
to     = ["u_ring_reset_core.stage1"]
modes  = ["func"]
reason = "the reset that the ring side has taken enters the core domain as data and clears the core side synchronously"

[[crossing]]
scheme = "synchroniser"
from   = ["u_fifo.write_gray", "u_fifo.read_gray"]
stages = 3
reason = "Gray pointers of the write FIFO, one bit changing per write or read, three stages so that the other domain's reset flag always arrives first"

[[crossing]]
scheme = "synchroniser"
from   = ["u_registers.request", "u_registers.acknowledge"]
reason = "toggles of the status snapshot handshake"

[[crossing]]
scheme = "qualified"
from   = ["u_fifo.g_entry[*].data"]
to     = ["u_fifo.head_data"]
reason = "FIFO entries, loaded into the head only behind the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from   = ["u_registers.snapshot"]
reason = "status snapshot, held from the request toggle until the acknowledge returns and copied behind the synchronized request"
