# RTL of bsi_top elaborated to plain Verilog for Icarus, with X kept as X
yosys -import

set platform_dir [file join $::env(FLOW_HOME) platforms asap7]
set output $::env(FOUR_STATE_NETLIST)

# Banks and clock gates stay black boxes and take their simulation models later
read_liberty -lib $platform_dir/lib/NLDM/fakeram_256x64.lib
read_liberty -lib -ignore_miss_func $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib

read_slang --top bsi_top -D SYNTHESIS --keep-hierarchy --ignore-assertions {*}$::env(FOUR_STATE_SOURCES)
hierarchy -check -top bsi_top

# No setundef and no init values, so every register without reset starts as X
yosys proc
opt_clean

# Icarus knows no bitwise multiplexer or demultiplexer cell, so they become gates
bwmuxmap
demuxmap
check -assert
write_verilog -noattr $output
