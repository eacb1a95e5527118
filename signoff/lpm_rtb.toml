include = "signoff/lpm_rtb.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/lpm_rtb/results/1_2_yosys.v"
odb = "build/lpm_rtb/eco/results/6_final.odb"
gds = "build/lpm_rtb/eco/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lpm_rtb_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lpm_rtb_shift.sdc"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["model/sram/sky130_sram_2kbyte_1rw1r_32x512_8.sv"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
model = ["model/sram/sky130_sram_1kbyte_1rw1r_32x256_8.sv"]

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["htrans[0]", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "SEQ and NONSEQ transfers are served alike, and bits 31 to 24 are reserved in every register (interface, register map)"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for its scan twin and stitches the chains after global placement; the RTL only declares the ports and ties scan_out low"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["seq_lock"]
to = ["u_sequencer.u_sync_link.meta_q"]
reason = "seq_lock comes from the PHY with no clock"

[[crossing]]
scheme = "synchroniser"
from = ["pkt_valid"]
to = ["u_sequencer.u_sync_ingress.meta_q"]
reason = "pkt_valid wakes the sequencer while clk_core may be stopped; ingress takes it on clk_core as a timed input"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_ingress.activity_word"]
to = ["u_sequencer.u_sync_ingress.meta_q"]
reason = "a level set by each word that ingress takes and cleared when an activity report takes it; a pulse that no clk_aon edge samples is carried by that report, which crosses in the same two aon edges"

[[crossing]]
scheme = "synchroniser"
from = ["g_link[*].u_link.u_ack_fifo.read_gray_q", "g_link[*].u_link.u_ack_fifo.read_pointer_q", "g_link[*].u_link.u_ack_fifo.write_gray_q", "g_link[*].u_link.u_ack_fifo.write_pointer_q", "g_link[*].u_link.u_tx_fifo.read_gray_q", "g_link[*].u_link.u_tx_fifo.read_pointer_q", "g_link[*].u_link.u_tx_fifo.write_gray_q", "g_link[*].u_link.u_tx_fifo.write_pointer_q"]
reason = "Gray-coded pointers of the transmit and ACK FIFOs"

[[crossing]]
scheme = "synchroniser"
from = ["g_link[*].u_link.u_transmitter.between_frames", "u_core.u_sleep_answer.sleep_abort", "u_core.u_sleep_answer.sleep_go", "u_sequencer.core_clock_en_q", "u_sequencer.ftx_clock_en_q", "u_sequencer.half_rate", "u_sequencer.link_reset_q", "u_sequencer.link_train", "u_sequencer.link_up", "u_sequencer.sleep_request_q"]
reason = "status and control levels that change at most once per handshake of the sequencer"

[[crossing]]
scheme = "synchroniser"
from = ["g_link[*].u_link.u_receiver.locked"]
to = ["u_sequencer.u_sync_link.meta_q"]
reason = "the receiver's lock flag, read alone by the sequencer; a loss that relocks within one clk_aon cycle may go unseen, as the interface states"

[[crossing]]
scheme = "synchroniser"
from = ["g_link[*].u_link.u_receiver.trained", "g_link[*].u_link.u_receiver.full_rate"]
to = ["u_sequencer.u_sync_link.meta_q"]
reason = "set together by the first training reply after the bcr reset and held until the next; the sequencer reads them only after trained has been high for two aon cycles (u_sequencer.rx_trained_q), by when both bits have settled"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.command_wake", "u_regs.command_retrain", "u_sequencer.command_wake_acknowledge", "u_sequencer.command_retrain_acknowledge", "u_core.u_ingress.activity_request", "u_sequencer.activity_acknowledge"]
reason = "request and acknowledge toggles of the command and ingress activity handshakes; a request toggles again only after its synchronized acknowledge has returned"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.g_link_setting[*].u_bcr_setting.acknowledge_q", "u_regs.g_link_setting[*].u_bcr_setting.request_q", "u_regs.g_link_setting[*].u_ftx_setting.acknowledge_q", "u_regs.g_link_setting[*].u_ftx_setting.request_q", "u_regs.g_link_snapshot[*].u_bcr_snapshot.acknowledge_q", "u_regs.g_link_snapshot[*].u_bcr_snapshot.request_q", "u_regs.g_link_snapshot[*].u_ftx_snapshot.acknowledge_q", "u_regs.g_link_snapshot[*].u_ftx_snapshot.request_q", "u_regs.u_aon_setting.acknowledge_q", "u_regs.u_aon_setting.request_q", "u_regs.u_aon_snapshot.acknowledge_q", "u_regs.u_aon_snapshot.request_q", "u_regs.u_core_setting.acknowledge_q", "u_regs.u_core_setting.request_q", "u_regs.u_core_snapshot.acknowledge_q", "u_regs.u_core_snapshot.request_q"]
reason = "request and acknowledge levels of the setting and snapshot handshakes"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["por_n", "u_clocks.u_rst_sync_aon.sync_q", "u_clocks.u_rst_sync_bcr0.sync_q", "u_clocks.u_rst_sync_bcr1.sync_q", "u_clocks.u_rst_sync_core.sync_q", "u_clocks.u_rst_sync_ftx0.sync_q", "u_clocks.u_rst_sync_ftx1.sync_q", "u_sequencer.link_reset_q", "g_link[*].u_link.u_ack_fifo.write_ready_q", "g_link[*].u_link.u_tx_fifo.read_ready_q"]
reason = "por_n asserts every domain together; a link reset asserts its ftx and bcr resets asynchronously, and what those domains send out is then a level or Gray pointer taken by a two-flop synchronizer, a FIFO pointer used only behind its synchronized ready flag, or FIFO entries and snapshot holds, which have no reset; the corelink resets assert from clk_core registers after the core has masked the link, and each reset deasserts through its own domain's reset synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_core_setting.hold_q", "u_regs.u_aon_setting.hold_q", "u_regs.g_link_setting[*].u_ftx_setting.hold_q", "u_regs.g_link_setting[*].u_bcr_setting.hold_q"]
reason = "a setting is held in the ahb domain until the far end's synchronized request takes it"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_core_snapshot.hold_q", "u_regs.u_aon_snapshot.hold_q", "u_regs.g_link_snapshot[*].u_ftx_snapshot.hold_q", "u_regs.g_link_snapshot[*].u_bcr_snapshot.hold_q"]
reason = "a snapshot is held in its domain until the ahb end's synchronized request takes it"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_ingress.activity_report"]
reason = "the activity report is held in the core domain from its request toggle until the acknowledge returns, and the sequencer takes it only in the cycle in which its synchronized request changes"

[[crossing]]
scheme = "qualified"
from = ["g_link[*].u_link.u_tx_fifo.storage_q", "g_link[*].u_link.u_ack_fifo.storage_q"]
reason = "FIFO words, read only at entries that the synchronized write pointer shows as written"
