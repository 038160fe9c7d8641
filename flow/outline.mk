# the slice is sized for 52% utilization after scan, clock tree and repair; the top die follows
# from it: corridor, three slices, two channels and an east margin across, two slice rows, the
# row channel and the margins up, rounded up to 5 um
SLICE_WIDTH ?= 2150
SLICE_HEIGHT ?= 1820
CORRIDOR_WIDTH = 100
CHANNEL_WIDTH = 40
TOP_MARGIN = 18.9
TOP_WIDTH = $(shell awk 'BEGIN { w = $(CORRIDOR_WIDTH) + 3 * $(SLICE_WIDTH) + 2 * $(CHANNEL_WIDTH) + 20; print 5 * int((w + 4.99) / 5) }')
TOP_HEIGHT = $(shell awk 'BEGIN { h = 2 * $(SLICE_HEIGHT) + $(CHANNEL_WIDTH) + 2 * $(TOP_MARGIN); print 5 * int((h + 4.99) / 5) }')
