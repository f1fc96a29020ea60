set top $::env(CROSSING_TOP)
set work $::env(CROSSING_WORK)

# BLACK BOXES
foreach liberty $::env(CROSSING_LIBERTY) {
    yosys read_liberty -lib $liberty
}

# DESIGN
yosys read_slang --threads $::env(CROSSING_THREADS) --top $top {*}$::env(CROSSING_RTL)
yosys hierarchy -top $top

# The front end names the output wire of each register after it, and synthesis
# removes the wire. The list keeps the register names for the report.
yosys select -write $work/registers.txt {t:$aldff} {t:$dff} {%co:+[Q]} {w:*} {%i}
yosys delete {t:$check}

# FUNCTIONAL MODE
yosys cd $top
foreach port $::env(CROSSING_TIE_LOW) {
    yosys select -assert-count 1 w:$port
    yosys delete -port w:$port
    yosys connect -set $port 1'b0
}
yosys cd

# GENERIC NETLIST
yosys synth -top $top -flatten -noabc
yosys check -assert
yosys write_json $work/netlist.json
