include = "signoff/iprx.limits.toml"
design = "eco/design_eco2.json"
patience = 4

# The database that the ECO 2 script leaves in its own work folder.
[vars]
work = "build/eco2"
# The routed database that the ECO script started from.
base = "build/eco1"

[files]
synth = "$work/results/ihp-sg13g2/iprx/base/1_2_yosys.v"
odb = "$work/results/ihp-sg13g2/iprx/base/6_final.odb"
gds = "$work/results/ihp-sg13g2/iprx/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/shift.sdc"]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[macro]]
name = "RM_IHPSG13_1P_2048x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

# Clock-domain crossings (doc/spec.rst, "Clocks, reset and test"). The entry
# for the shift mode comes first: there test_mode bypasses every reset
# synchronizer, so the raw resets reach every register. Once the chains are
# stitched, the shift mode is searched for nothing else.
[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["core_rst_n", "sdi_rst_n", "ring_rst_n"]
reason = "in shift mode test_mode bypasses the reset synchronizers, so scan drives each flop's reset straight from its port; the resets are held inactive while a chain shifts"

# Two-flop synchronizers (sync_bit, gray_sync): the SDI FIFO pointers and the
# SDI status counters in Gray code, and the ring access request and
# acknowledge. Synthesis merges each Gray count's top bit with the binary
# count's top bit, so that flop is the source of bit 31.
[[crossing]]
scheme = "synchroniser"
from = ["u_sdi_fifo.wr_gray", "u_sdi_fifo.rd_gray", "u_sdi_fifo.time_gray", "u_sdi_fifo.time_count[31]", "u_sdi_fifo.underrun_gray", "u_sdi_fifo.underrun_count[31]", "u_ring_node.reg_req", "u_registers.reg_ack"]
reason = "Gray-coded FIFO pointers and status counts, and the ring access request and acknowledge levels, each through a two-flop synchronizer"

# Each raw reset asserts asynchronously and releases through reset_sync.
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n", "sdi_rst_n", "ring_rst_n"]
reason = "each reset reaches only reset_sync chains, which release it on the second edge of their clock"

# Register access: the ring node loads address, write data and the write
# flag before it raises the request and keeps them out of the ring reset, so
# they stay stable until the core's access even when a ring reset lands in
# mid-request. The core side holds the read data stable from its acknowledge
# until the next request.
[[crossing]]
scheme = "qualified"
from = ["u_ring_node.address", "u_ring_node.reg_wdata", "u_ring_node.reg_write"]
reason = "loaded before the request rises, changed only while no request is pending, and not cleared by the ring reset, so a ring reset in mid-request leaves them stable until the core's access; the core samples them on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_registers.reg_rdata"]
reason = "held stable while the acknowledge is high; the ring node samples it on the synchronized acknowledge"

# ECO 2 is a script on the routed ECO 1 database. Macros, the clock tree,
# the pins and the outline stay where they are, and only gates that the
# script adds or moves may change place.
[frozen]
start = "$base/results/ihp-sg13g2/iprx/base/6_final.odb"
keep = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]
except = ["*u_clock_recovery.tick_count*", "*u_clock_recovery.silence*", "*u_clock_recovery.holdover*", "*u_registers.cfg_holdover_*"]
reason = "the holdover flops are new sinks on existing clock leaves. With the select gates of the patch script (commit 95d119b) the ECO removes and moves no existing cell (on ECO 1 of run J after round 3 it resized one gate in place), and a name that matches no change fails, so only the new flops are listed; the 300 cells that the eco_cells goal bounds hold the rest"

[[goal]]
figure = "eco_cells"
value = "cells_added + cells_moved"
max = 300
