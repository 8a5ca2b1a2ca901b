# Every level's implementation; each configuration places the files by its [vars] and
# names its line-buffer macro

design = "$design"
patience = 3

[files]
synth = "$synth"
def = "$layout/final.def"
gds = "$layout/final.gds"

[[mode]]
name = "func"
sdc = ["$func_sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rsc_shift.sdc"]

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["input_fifo.fab_acknowledge", "input_fifo.fab_request", "input_fifo.pix_acknowledge", "input_fifo.pix_request", "input_fifo.read_gray", "input_fifo.write_gray"]
reason = "flush handshake request and acknowledge, and the Gray-coded FIFO pointers, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_pix_n"]
to = ["pix_reset.first_stage", "pix_reset.second_stage"]
reason = "asynchronous assertion, release through the pixel domain's reset synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_fab_n"]
to = ["fab_reset.first_stage", "fab_reset.second_stage"]
reason = "asynchronous assertion, release through the fabric domain's reset synchronizer"

[[crossing]]
scheme = "qualified"
from = ["input_fifo.entries*"]
to = ["input_fifo.output_word"]
reason = "FIFO words, read only once the synchronized write pointer shows them written"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched into eight chains after placement"

# Macro pins whose Liberty slew limit no cell meets
[[timing.macro_pin]]
name = ["core.linebuf.buffers*.sram.macro/addr0", "core.linebuf.buffers*.sram.macro/wmask0"]
reason = "the SRAM view's 0.04 ns slew limit on address and mask pins is met by no cell of the kit; these pins are held to the SDC's design limit instead"

# Port budgets that the specification's limits leave open
[[timing.port]]
name = "s_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

[[timing.port]]
name = "m_*"
modes = ["shift"]
input_ns = [0.0, 5.2]
output_ns = [0.0, 5.2]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

[[timing.port]]
name = "st_*"
output_ns = [0.0, 5.2]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

[[timing.port]]
name = "scan_*"
input_pct = [0.0, 25]
output_pct = [0.0, 25]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

# Committed hand-off views and set-up files against the ones just built

[[rebuilt]]
committed = "$committed/rsc.lef"
built = "$handoff/rsc.lef"

[[rebuilt]]
committed = "$committed/lib/*.lib"
built = "$handoff/lib/*.lib"

[[rebuilt]]
committed = "$committed/sdc/*.sdc"
built = "$handoff/sdc/*.sdc"

# One technology set-up serves both outlines
[[rebuilt]]
committed = "handoff/tech/*"
built = "$handoff/tech/*"
