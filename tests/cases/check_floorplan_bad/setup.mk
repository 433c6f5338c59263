# Tile settings with an outline written in words

TILE_OUTLINE = 48.6 by 145.8
TILE_MARGIN = 1.08
export MAX_ROUTING_LAYER = M6
export SCAN_PLAIN_FLOPS =
