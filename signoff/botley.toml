# Botley sign-off configuration

include = "signoff/botley.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/orfs/results/ihp-sg13g2/botley/base/1_2_yosys.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

# pad Liberty beside the kit's cells
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

# power from the workload run, fed at the core supply pads' straps
[power]
workload = "test=workload"
from_ns = "workload_from_ns"
to_ns = "workload_to_ns"
sources.VDD = [
  ["TopMetal2", 644.1, 300.75], ["TopMetal2", 2484.1, 300.75], ["TopMetal2", 300.75, 1468.14],
  ["TopMetal2", 552.1, 2730.25], ["TopMetal2", 2392.1, 2730.25], ["TopMetal2", 2730.25, 2110.74],
]
sources.VSS = [
  ["TopMetal1", 1558.44, 310.0], ["TopMetal1", 310.0, 546.54], ["TopMetal1", 310.0, 2390.94],
  ["TopMetal1", 1558.44, 2721.0], ["TopMetal1", 2721.0, 1559.34], ["TopMetal1", 2721.0, 2663.34],
]

# The tester's pin electronics load every output with 10 pF, above the output pads' Liberty
# limits (2.1 pF, 1.2 ns) but inside their delay tables, which reach 30 pF.
[[timing.macro_pin]]
name = ["u_pad_SPI_MISO/pad", "u_pad_FREEZE/pad", "u_pad_IRQ/pad", "u_pad_ARMED/pad", "u_pad_TRIGGERED/pad"]
reason = "board load of 10 pF on each output pad, within the pad's delay tables"

# Scan flip-flops, chains and the scan output multiplexers' A1 inputs come after synthesis.
[[inserted]]
hold = { SCAN_EN = 0, TEST_MODE = 0 }
stage = "layout"
reason = "scan replacement and stitching after synthesis; functional mode holds SCAN_EN and TEST_MODE low"

# SPI handshake: the request toggle into FCLK and its acknowledge back into SCK
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_spi.request", "u_core.u_regs.acknowledge"]
reason = "request and acknowledge toggles of the SPI handshake, each through a two-stage botley_sync"

# status bits into the SCK domain
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_channels.triggered", "u_core.u_regs.capturing", "u_core.u_regs.drained_status",
        "u_core.u_regs.frozen", "u_core.u_regs.irq_pin", "u_core.u_regs.ready"]
reason = "status bits, each a register of its own, through u_spi.u_sync_status"

# words held across the handshake
[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi.request_address", "u_core.u_spi.request_data", "u_core.u_spi.request_write"]
reason = "holding registers, loaded before the request toggles and not changed until the acknowledge; the FCLK side reads them when the synchronized request changes"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_regs.read_data"]
to = ["u_core.u_spi.shift_out"]
reason = "read word, loaded before the acknowledge toggles and held until the next request; the SCK side loads it when the synchronized acknowledge changes"

# The SPI request toggle is cleared straight from RST_N. It loads only at the end of an SPI word,
# and the FCLK side acknowledges without performing until three cycles after its own release, so
# either value the toggle takes at the release leaves the handshake idle; the bench's resets run
# checks every FCLK cycle of a word around RST_N.
[[crossing]]
scheme = "other"
from = ["RST_N"]
to = ["u_core.u_spi.request"]
modes = ["func"]
reason = "request toggle cleared by RST_N; its load at the end of a word against the release is acknowledged without being performed either way"

# reset: asserted and released through the two-flip-flop synchronizer on the FCLK root
[[crossing]]
scheme = "reset"
from = ["RST_N"]
modes = ["func"]
reason = "RST_N reaches the FCLK domain only through u_clock.reset_stage, which has no reset of its own"

# In the test modes every asynchronous reset comes straight from RST_N, which the tester
# releases with the fail bus timing.
[[crossing]]
scheme = "other"
from = ["RST_N"]
modes = ["shift", "capture"]
reason = "test modes bypass the reset synchronizer; the tester releases RST_N 1.0 to 4.5 ns after a rising FCLK edge, and the shift and capture constraints time that window: recovery and removal against FCLK at the root registers, and four FCLK periods to the group registers, whose clocks rest on the first four edges after the release"

[[mode]]
name = "func"
sdc = ["constraints/botley_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/botley_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/botley_capture.sdc"]

# reset and test pins: RST_N is asynchronous in func mode, and the tester drives RST_N and
# SCAN_EN like the fail bus in the test modes
[[timing.port]]
name = "RST_N"
modes = ["func"]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "RST_N"
modes = ["shift", "capture"]
input_ns = [1.0, 4.5]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "SCAN_EN"
modes = ["shift", "capture"]
input_ns = [1.0, 4.5]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "SCK"
modes = ["shift", "capture"]
input_ns = [1.0, 4.5]
driver = "sg13g2_buf_4"

# The scan chain 3 lockup latch holds the last rising-edge bit while the falling-edge
# flip-flops of the SPI target shift.
[[allow]]
what = "latch"
names = ["scan_lockup3"]
reason = "scan lockup latch between the rising-edge and the falling-edge flip-flops of chain 3"
