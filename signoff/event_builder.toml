include = "signoff/event_builder.limits.toml"
design = "design.json"

[files]
synth = "build/synth/event_builder.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# test modes first: every reset and crossed reset follows its pin through a mux
[[crossing]]
scheme = "other"
from = ["rst_smp_n", "rst_link_n", "hresetn"]
modes = ["shift", "capture"]
reason = "with test_mode high each reset is taken from its pin after the synchronizer, and the tester holds it static through shift and capture"

[[crossing]]
scheme = "reset"
from = ["rst_smp_n", "rst_link_n"]
modes = ["func"]
reason = "asserted asynchronously and released through the reset synchronizer of its domain"

[[crossing]]
scheme = "other"
from = ["hresetn"]
modes = ["func"]
reason = "released on an hclk edge by the bus, so the bus interface and the hclk ready synchronizers take it directly; the rest of the hclk logic uses the synchronized copy"

[[crossing]]
scheme = "synchroniser"
from = ["*.u_write_pointer_sync.gray_source", "*.u_watermark_sync.gray_source", "*.u_read_pointer_sync.gray_source"]
stages = 4
reason = "Gray counts of the channel FIFOs and watermarks, four stages"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset_smp.ready", "u_reset_link.ready", "u_reset_hclk.ready"]
reason = "ready indicators, two-stage synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_timestamp.flush_request", "u_event_assembly.*flush_acknowledge"]
reason = "flush request and acknowledge, two-stage synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_sample_config.request", "u_sample_config.acknowledge", "u_link_config.request", "u_link_config.acknowledge", "u_sample_status.request", "u_sample_status.acknowledge", "u_link_status.request", "u_link_status.acknowledge"]
reason = "toggles of the settings and counter handshakes, two-stage synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.ts_preset", "u_ahb_regs.channel_settings", "u_ahb_regs.builder_settings", "u_ahb_regs.required_mask", "u_ahb_regs.veto_mask"]
reason = "settings held in hclk during a handshake, loaded into the shadow registers on the synchronized request toggle"

[[crossing]]
scheme = "qualified"
from = ["u_sample_status.hold", "u_link_status.hold"]
reason = "hold registers held in the fast domain while the loop is closed, copied on the synchronized acknowledge toggle"

# scan_en reaches the capture sequencer of each controller through a two-stage synchronizer, but every
# mode holds scan_en by case analysis, so no mode shows that crossing; the controller netlist
# simulation covers it

[[crossing]]
scheme = "static"
from = ["test_occ_smp", "test_occ_link", "test_occ_double"]
reason = "static for each pattern, set before scan_en falls, and read by the capture sequencers only in test mode"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched by the layout flow; the RTL ties scan_out low"

[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]"]
reason = "the slave takes single 32-bit transfers on word addresses, so the burst type, the protection bits and the byte offset are not used, and IDLE and BUSY get the same response, so only the upper bit of htrans is read (interface manual, Registers and Bus transfers)"

# the kit's extra rules take over an hour on this die; a release run leaves them out too
[decks]
extra_rules = false
