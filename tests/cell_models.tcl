yosys -import

set liberty $::env(MODELS_LIBERTY)
set out $::env(MODELS_OUT)

# Each register becomes a nonblocking process. Cells without a function in
# the Liberty, the clock gates among them, are left out.
read_liberty -ignore_miss_func $liberty
write_verilog -noattr $out.cells

# Only the ports of each cell are traced, so that a VCD gives pin activity
# without the model's internal nets. Yosys declares the ports first.
set input [open $out.cells]
set output [open $out w]
puts $output "`timescale 1ns / 1ps"
set hidden 0
while {[gets $input line] >= 0} {
    if {[regexp {^module [^(]*\(([^)]*)\);} $line -> ports]} {
        set port_names [split [string map {" " ""} $ports] ","]
        set hidden 0
    } elseif {!$hidden && [regexp {^  (wire|reg) (\[[^]]*\] )?(\S+);} $line -> kind range name] && $name ni $port_names} {
        puts $output "  // verilator tracing_off"
        set hidden 1
    } elseif {$hidden && $line eq "endmodule"} {
        puts $output "  // verilator tracing_on"
    }
    puts $output $line
}
close $input
close $output
file delete $out.cells
