# Options of the router's own, which the layout scripts take from here so that they keep to OpenROAD's commands.
#
# tree_builder_options, appended to the clock tree stage's clock_tree_synthesis: the leaves aim at 50 ps of slew on
# the register clock pins (-max_slew), in place of the aim that the builder takes from the libraries' pace
# (runs/clock_tree.rst, Releases 2.2 and 2.4).
set tree_builder_options {-max_slew 50}

# trunk_layers NETS: the clock tree stage keeps the trunk nets on M6 and M7 (the router's own set_net_routing).
proc trunk_layers {nets} {
    set_net_routing -layers M6-M7 $nets
}
