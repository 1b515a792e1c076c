include = "signoff/iprx.limits.toml"
design = "design.json"
patience = 4

# The flow's work folder; another run of the flow is judged with -D work=FOLDER.
[vars]
work = "build/flow"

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
