# clock wires estimated on M5
set_wire_rc -clock -layer M5

# The partitions' clock pins stay on the net, so that the tree builder places
# them on its macro tree with the insertion delay that their timing views give
# and balances their registers against the top's. The top has no memories.
