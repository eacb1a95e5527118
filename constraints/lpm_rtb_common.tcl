# PORTS BY INTERFACE
set north_inputs [get_ports {pkt_valid pkt_data[*] pkt_sop pkt_eop pkt_stream[*]}]
set north_outputs [get_ports {pkt_ready pkt_space[*]}]
set south_outputs [get_ports {ftx0_data[*] ftx1_data[*]}]
set bcr0_inputs [get_ports {bcr0_sym[*]}]
set bcr1_inputs [get_ports {bcr1_sym[*]}]
set west_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set west_outputs [get_ports {hreadyout hresp hrdata[*] irq}]
set east_inputs [get_ports {seq_wake}]
set east_outputs [get_ports {seq_lane_en[*] seq_half_rate seq_asleep}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so they take twice the derate
set sram_cells [get_lib_cells */sky130_sram_*]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

source /opt/signoff/sdc.tcl
