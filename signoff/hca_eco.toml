include = "signoff/hca_eco.limits.toml"
design = "eco/design.json"
patience = 4

[files]
synth = "build/hca_eco/synth.v"
odb = "build/hca_eco/final.odb"
gds = "build/hca_eco/final.gds"

# FROZEN BASE
# The ECO is made on the routed base database. Its new gates are placed with every other cell
# locked and only the changed nets are routed again, so no base cell moves, and a gate left without
# load is removed (eco/eco_edits.py names the removed synthesis gate). Fill, which is placed again
# around the new cells, is not counted as a change, so it needs no entry. This ECO adds no flop.
[frozen]
start = "build/hca/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["met5", "via4"]
except = ["_74634_"]
reason = "the functional ECO removes the one gate that formed the next state of status bit 13, which the ECO's logic replaces"

# At most 200 cells added or moved, with a removed or resized cell counted as well.
[[goal]]
figure = "eco_cells_changed"
value = "cells_added + cells_removed + cells_moved + cells_resized"
max = 200

[[mode]]
name = "func"
sdc = ["constraints/hca.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hca.sdc"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/hca/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

# The SRAM's Liberty limits these inputs to a 0.04 ns transition, which no kit cell meets.
[[timing.macro_pin]]
name = ["*.u_macro/addr0", "*.u_macro/addr1", "*.u_macro/wmask0"]
reason = "the SRAM Liberty's 0.04 ns transition limit on address and mask pins is met by no kit cell; the flow holds them to 0.75 ns through its copy of the view, and sign-off to the SDC's limit"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the RTL's flops after the first global placement and are stitched into eight chains by location"

# htrans[1] alone tells a transfer (NONSEQ, SEQ) from none (IDLE, BUSY), so htrans[0] is not read.
[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "AHB-Lite: a slave answers BUSY as IDLE, so only htrans[1] decides whether a transfer starts"

# CROSSINGS
# Every transfer between hclk and clk_core is a four-phase handshake: the request and the
# acknowledge each pass a two-flop synchronizer, and the data beside them is held from the request
# until the acknowledge returns.
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_commit.req", "u_regs.u_command.req", "u_regs.u_access.req", "u_regs.u_status.req",
  "u_config.u_commit.ack", "u_config.u_command.ack", "u_config.u_access.ack", "u_config.u_status.ack"]
reason = "four-phase handshake request and acknowledge, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.g_register[*].g_stored.value_q"]
to = ["u_config.cfg", "u_config.table_sel", "u_config.table_word"]
reason = "configuration registers, held while a commit request is open and taken in clk_core once the synchronized request arrives"

[[crossing]]
scheme = "qualified"
from = ["u_regs.access_write", "u_regs.access_wdata"]
to = ["u_config.table_we", "u_config.table_wdata"]
reason = "table access command and write data, held while the access request is open"

[[crossing]]
scheme = "qualified"
from = ["u_config.access_rdata", "u_config.access_error"]
to = ["u_ahb_slave.hrdata", "u_regs.answer_error_q"]
reason = "table read answer, held in clk_core while the access acknowledge is high"

[[crossing]]
scheme = "qualified"
from = ["u_config.status_word"]
to = ["u_regs.status_q"]
reason = "status snapshot, held in clk_core while the status acknowledge is high"

# RESETS
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_reset_sync.meta_q", "u_reset_sync.sync_q"]
modes = ["func"]
reason = "core reset, asserted asynchronously and released through the two-flop reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_core_n"]
modes = ["shift"]
reason = "test_mode selects the raw core reset around the synchronizer, so that scan controls it directly"

[[crossing]]
scheme = "reset"
from = ["u_config.core_ready", "u_regs.host_ready"]
reason = "each domain's out-of-reset flag, synchronized into the other domain to clear its handshake"
