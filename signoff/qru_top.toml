include = "signoff/qru_top.limits.toml"
design = "designs/qru_top.json"
# the top holds four partitions and reads 15 mm2 of layout: tools get three
# times their stock time-outs
patience = 3

[files]
synth = "build/qru_top/synth.v"
odb = "build/qru_top/final.odb"
gds = "build/qru_top/final.gds"

[decks]
# The kit's extra rules are left out, as at a release of a block of over
# 10,000 cells. The partition's own run checks them on its GDS.
extra_rules = false

[[mode]]
name = "func"
sdc = ["constraints/qru_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/qru_top.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "qru_part"
lef = "build/qru_part/qru_part.lef"
gds = "build/qru_part/final.gds"
lib = { slow = "build/qru_part/qru_part_slow.lib", typical = "build/qru_part/qru_part_typ.lib", fast = "build/qru_part/qru_part_fast.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after placement, and the RTL ties scan_out low"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "in test mode both resets bypass their synchronisers and act straight from the pins, which the tester holds inactive while shifting"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asserted asynchronously, released through a two-flop synchroniser in each domain that it resets: rst_n on clk; ring_rst_n on ring_clk for the ring node and on clk for the core side of the ring handshake"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.request", "u_ring.u_port.acknowledge*", "u_ring.u_port.alive*"]
reason = "request toggles once a round and the core answers by toggling acknowledge once it has taken that request; the core side of the handshake takes the ring reset released on clk and not the core reset, so a core reset toggles neither. alive is a level that the core reset clears"

[[crossing]]
scheme = "qualified"
from = ["u_ring.request_tag*", "u_ring.request_start*", "u_ring.request_group*", "u_ring.request_line*", "u_ring.request_rearm*"]
reason = "the command word is loaded with the request toggle and held until the acknowledge returns, and has no reset, so a ring reset leaves it steady. The start's n and L that it is loaded from have no reset either, so at the edge that sends a start it carries that start's n and L or no start, whichever of the node's flops a ring reset reaches first. The core reads it only while its synchronised request differs from its acknowledge, and runs it only when its tag equals that request; a ring reset also clears the core side of the handshake, so a toggle made by a ring reset runs no stale command"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_port.answer*"]
reason = "the status word is captured in one core cycle before the acknowledge toggles and held for the round, and has no reset, so a core reset leaves it steady. The acknowledge toggles only after that capture, for a request that the core has taken, and a core reset does not touch it, so the ring reads the word only after its own acknowledge has passed the synchroniser (the synchronised acknowledge equals the request), and applies it only when its tag equals that request"

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "join_*"
modes = ["shift"]
input_ns = [0.0, 4.7]
output_ns = [0.0, 4.7]

[[timing.port]]
name = "coef_*"
modes = ["shift"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]

[[timing.port]]
name = "ring_in*"
modes = ["shift"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = "ring_out*"
modes = ["shift"]
output_ns = [0.0, 20.0]

[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 4.0]
