# Modes, drivers of the ports that the limits leave out, and crossings of bsi_top

[[mode]]
name = "func"
sdc = ["flow/sdc/bsi_top.sdc"]
vars = { SDC_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["flow/sdc/bsi_top.sdc"]
vars = { SDC_MODE = "shift" }

[[timing.port]]
name = "clk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "tck"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "rst_n"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "trst_n"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_en"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "test_mode"
driver = "BUFx4_ASAP7_75t_R"

# Scan shift keeps the functional budgets, which a 10 ns cycle easily holds
[[timing.port]]
name = "stream_*"
modes = ["shift"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "det_*"
modes = ["shift"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "beam_*"
modes = ["shift"]
input_ns = [0.0, 0.515]
output_ns = [0.0, 0.515]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# In func the chains carry nothing; their ports keep a nominal budget
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.094]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.094]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Crossings and asynchronous inputs
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset, asserted asynchronously outside and released through the two-flop synchronizer in the reset tree"

# No entry for rst_n in shift: sign-off does not search the shift mode, which
# only shifts the chains (scan_en holds every scan flop, the reset
# synchronizer's too, on its scan input), and an entry there matched nothing.

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "asynchronous reset of every TAP flop, as IEEE 1149.1 defines it; after release the TAP stays in Test-Logic-Reset while tms is high, so no flop changes state on the first tck edges"

[[crossing]]
scheme = "synchroniser"
from = ["start_level"]
reason = "BIST start level from the test register, held until the tester writes it again"

[[crossing]]
scheme = "synchroniser"
from = ["done_level"]
reason = "BIST done level, held until the next BIST starts or rst_n"

[[crossing]]
scheme = "qualified"
from = ["fail_flags"]
reason = "fail flags change only in the cycle in which done changes, and the test register captures them only while the synchronized done is high"
