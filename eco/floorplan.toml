# interfaces that the ECO moves, by their name in the base's targets: the new edge, and the corner whose
# update_corner_um they keep to
# A moved interface keeps its bit order, counted along each edge from its west or south end, so the westmost
# pin on the south edge becomes the southmost on the east edge.
[[moved]]
interface = "update"
side = "east"
corner = "south"
