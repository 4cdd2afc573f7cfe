# Kajaani-L0TP top level: port budgets, memory pins, scan and crossings of the sign-off configurations

# Clock and reset pins
[[timing.port]]
name = "clk"
driver = "sky130_fd_sc_hd__clkbuf_8"

[[timing.port]]
name = "ring_clk"
driver = "sky130_fd_sc_hd__clkbuf_8"

[[timing.port]]
name = "*rst_n"
driver = "sky130_fd_sc_hd__buf_4"

# Test pins in functional mode, where no tester drives or reads them
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

# Functional pins in shift mode, held by the tester at the shift clock
[[timing.port]]
name = "prim*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.port]]
name = "req_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[timing.port]]
name = "ring_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

# Memory pins
[[timing.macro_pin]]
name = ["u_mem_*.u_macro/addr0*", "u_mem_*.u_macro/addr1*", "u_mem_*.u_macro/wmask0*"]
reason = "the kit limits these pins to 0.04 ns, which no cell of the kit meets at the slow corner; each has a strong driver beside it, and the SDC holds them to its design limit"

# Scan
[[inserted]]
hold = { scan_en = 0, "u_mask_eval_*/scan_in" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's flip-flops are swapped for scan flip-flops after the floorplan and stitched through the partitions after placement, so each partition's scan input is rewired from its tie to the end of the top's chain segment; with scan_en low the partition does not read it"

# Resets
# Each reset pin reaches only its own synchronizer and the two synchronizers
# of the ring crossing, which either reset clears.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_rst_sync.*", "u_ring_if.u_ring_cross_rst_sync.*", "u_ring_if.u_core_cross_rst_sync.*"]
modes = ["func"]
reason = "the core reset is released through its synchronizer on clk; with the ring reset it also clears both halves of the ring crossing"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_rst_sync.*", "u_ring_if.u_ring_cross_rst_sync.*", "u_ring_if.u_core_cross_rst_sync.*"]
modes = ["func"]
reason = "the ring reset is released through its synchronizer on ring_clk; with the core reset it also clears both halves of the ring crossing"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "in shift mode scan_mode lets the reset pins drive the reset trees directly, so that the tester controls every asynchronous reset"

# Handshake synchronizers of the ring crossing
# The two whose outputs the master or the serializer reads keep their own
# domain's reset and are cleared synchronously while the other side is seen
# down. The others are cleared by the crossing resets, which either reset pin
# asserts at once.
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_if.u_collector.request"]
to = ["u_ring_if.u_request_sync.*"]
gated_by = ["u_ring_if.u_ring_up_sync.*"]
reason = "request of a collected ring message, held until its acknowledge, into clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_if.u_master.request_ack"]
to = ["u_ring_if.u_request_ack_sync.*"]
gated_by = ["u_ring_if.u_ring_cross_rst_sync.*"]
reason = "acknowledge of a ring message, a level held until the request falls, into ring_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_if.u_master.response_request"]
to = ["u_ring_if.u_response_sync.*"]
gated_by = ["u_ring_if.u_core_up_sync.*"]
reason = "request of a response, held until its acknowledge, into ring_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_if.u_serializer.response_ack"]
to = ["u_ring_if.u_response_ack_sync.*"]
gated_by = ["u_ring_if.u_ring_up_sync.*"]
reason = "acknowledge of a response, a level held until the request falls, into clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_if.u_master.idle"]
to = ["u_ring_if.u_idle_sync.*"]
gated_by = ["u_ring_if.u_ring_cross_rst_sync.*"]
reason = "idle level of the core side of the ring, into ring_clk"

# Messages held across the crossing
[[crossing]]
scheme = "qualified"
from = ["u_ring_if.u_collector.message"]
to = ["u_ring_if.u_master.tx_shift"]
reason = "the collector holds the message from its request until the acknowledge, and the master loads it only after the request has passed its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_if.u_master.response_message"]
to = ["u_ring_if.u_serializer.shift"]
reason = "the master holds the response from its request until the acknowledge, and the serializer loads it only after the request has passed its synchronizer"
