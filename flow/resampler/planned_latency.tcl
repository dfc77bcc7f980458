# Planned clock arrivals before the tree

# Give the banks' clock pins the lead that the tree will give them
# With ideal clocks every clock pin counts from the same edge. The tree delivers the banks' read
# and write clocks ahead of the registers by their planned lead (the tree builder's bank view
# carries the same figure).
set bank_lead 80
set banks [get_cells -filter "ref_name == fakeregfile_32x46" *]
set bank_clock_pins [get_pins -of_objects $banks -filter "direction == input && name =~ *clk"]
if {[llength $banks] == 0 || [llength $bank_clock_pins] != 2 * [llength $banks]} {
    error "planned latency: found [llength $bank_clock_pins] clock pins on [llength $banks] banks, expected rclk and wclk on each"
}
set_clock_latency -$bank_lead $bank_clock_pins

# The tiles' clock pins need nothing here: the tile's timing view carries its clock tree as
# min_clock_tree_path and max_clock_tree_path, which the timer already takes as the pin's lead on
# ideal clocks (198 to 227 ps at the slow corner; the built tree then delivers the tile pins about
# 223 ps ahead of the top's registers). A lead added here counted the tree twice,
# so that placement timed the paths into the tiles 250 ps short and those out of them 250 ps long.
