# Every flop becomes its scan twin now, so that the outline and the placer see
# the cell area of the scanned design. The chains are stitched after global
# placement, when the flops' places are known.
scan_replace
