# CEDED OUTLINE
# The neighbour takes x = 508.8 um and east, where the base kept no row. The
# core keeps the base's inset of 1.08 um, so the rows lose 1.08 um at their
# east end and every track, strap and row keeps its base position.
export DIE_AREA = 0 0 508.8 176
export CORE_AREA = 1.08 1.08 507.72 174.92
export CEDED_FRACTION = 0

# NETS NEAR THE EDGE
# A net whose global route guides reach within 5 um of the new edge is routed
# again, which covers the router's reach outside its guides.
export STRIP_GUIDE_MARGIN = 5
