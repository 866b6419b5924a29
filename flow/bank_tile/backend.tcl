# Bank tile back-end settings

# Scan chains of the partition ports
# The plan allows 300 flops a chain and aims at 250.
set chain_count 24
set chain_limit 300

# Test ports
# The test inputs are held in either mode, and the chain ports are timed only in shift.
set test_inputs {scan_enable test_mode}
set scan_ports {scan_enable test_mode scan_in* scan_out*}

# Macro clock pins, hung on the register tree after it is built
set macro_clock_pins {clk}

# Clock port
set clock_port core_clk

# Global-route capacity kept back on each layer, and on M2 for the cells' pin access
set layer_adjustment 0.25
set m2_adjustment 0.25

# Slew and capacitance margin of the electrical repair ahead of detailed routing, in percent
# Without it, 41 pins at the slow corner ended over the 320 ps slew limit after routing, on
# nets that routed longer than global route had estimated (worst 411 ps).
set repair_margin 20
