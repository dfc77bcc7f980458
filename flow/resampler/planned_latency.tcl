# Planned clock arrivals before the tree

# Give the macros' clock pins the arrivals that the tree will give them
# With ideal clocks every clock pin counts from the same edge, which times the tiles' results a
# whole tile tree late and their inputs as much early. The tree delivers a tile's clock pin ahead
# of the registers by the tile's own insertion, and the banks' pins ahead by their lead.
set tile_lead 250
set bank_lead 80
set_clock_latency -$tile_lead [get_pins -of_objects [get_cells -filter "ref_name == resampler_tile" *] -filter "direction == input && name == clk"]
set_clock_latency -$bank_lead [get_pins -of_objects [get_cells -filter "ref_name == fakeregfile_32x46" *] -filter "direction == input && name =~ clk*"]
