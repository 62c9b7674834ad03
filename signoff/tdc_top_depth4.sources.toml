# Feed points of the drop analysis on the die of tdc_top_depth4, written by
# scripts/bump_sources.py from the bumps that the top floorplan placed on
# their M9 straps (bumps.csv in the top's build folder). Each bump is fed at
# up to three points along the strap under its pad. Run make top-sources
# after the floorplan moves. make check-top-sources fails on a hand edit.
[power]
sources.VDD = [
    ["M9", 12.724, 10.460],
    ["M9", 12.724, 16.460],
    ["M9", 12.724, 54.460],
    ["M9", 12.724, 60.460],
    ["M9", 12.724, 66.460],
    ["M9", 12.724, 104.460],
    ["M9", 12.724, 110.460],
    ["M9", 12.724, 116.460],
    ["M9", 12.724, 154.460],
    ["M9", 12.724, 160.460],
    ["M9", 12.724, 166.460],
    ["M9", 12.724, 204.460],
    ["M9", 12.724, 210.460],
    ["M9", 12.724, 216.460],
    ["M9", 12.724, 254.460],
    ["M9", 12.724, 260.460],
    ["M9", 12.724, 266.460],
    ["M9", 62.724, 10.460],
    ["M9", 62.724, 16.460],
    ["M9", 62.724, 54.460],
    ["M9", 62.724, 60.460],
    ["M9", 62.724, 66.460],
    ["M9", 62.724, 104.460],
    ["M9", 62.724, 110.460],
    ["M9", 62.724, 116.460],
    ["M9", 62.724, 154.460],
    ["M9", 62.724, 160.460],
    ["M9", 62.724, 166.460],
    ["M9", 62.724, 204.460],
    ["M9", 62.724, 210.460],
    ["M9", 62.724, 216.460],
    ["M9", 62.724, 254.460],
    ["M9", 62.724, 260.460],
    ["M9", 62.724, 266.460],
    ["M9", 112.724, 10.460],
    ["M9", 112.724, 16.460],
    ["M9", 112.724, 54.460],
    ["M9", 112.724, 60.460],
    ["M9", 112.724, 66.460],
    ["M9", 112.724, 154.460],
    ["M9", 112.724, 160.460],
    ["M9", 112.724, 166.460],
    ["M9", 112.724, 204.460],
    ["M9", 112.724, 210.460],
    ["M9", 112.724, 216.460],
    ["M9", 112.724, 254.460],
    ["M9", 112.724, 260.460],
    ["M9", 112.724, 266.460],
    ["M9", 162.724, 10.460],
    ["M9", 162.724, 16.460],
    ["M9", 162.724, 54.460],
    ["M9", 162.724, 60.460],
    ["M9", 162.724, 66.460],
    ["M9", 162.724, 104.460],
    ["M9", 162.724, 110.460],
    ["M9", 162.724, 116.460],
    ["M9", 162.724, 154.460],
    ["M9", 162.724, 160.460],
    ["M9", 162.724, 166.460],
    ["M9", 162.724, 204.460],
    ["M9", 162.724, 210.460],
    ["M9", 162.724, 216.460],
    ["M9", 162.724, 254.460],
    ["M9", 162.724, 260.460],
    ["M9", 162.724, 266.460]
]
sources.VSS = [
    ["M9", 37.724, 29.460],
    ["M9", 37.724, 35.460],
    ["M9", 37.724, 41.460],
    ["M9", 37.724, 79.460],
    ["M9", 37.724, 85.460],
    ["M9", 37.724, 91.460],
    ["M9", 37.724, 129.460],
    ["M9", 37.724, 135.460],
    ["M9", 37.724, 141.460],
    ["M9", 37.724, 179.460],
    ["M9", 37.724, 185.460],
    ["M9", 37.724, 191.460],
    ["M9", 37.724, 229.460],
    ["M9", 37.724, 235.460],
    ["M9", 37.724, 241.460],
    ["M9", 37.724, 279.460],
    ["M9", 37.724, 285.460],
    ["M9", 87.724, 29.460],
    ["M9", 87.724, 35.460],
    ["M9", 87.724, 41.460],
    ["M9", 87.724, 79.460],
    ["M9", 87.724, 85.460],
    ["M9", 87.724, 91.460],
    ["M9", 87.724, 179.460],
    ["M9", 87.724, 185.460],
    ["M9", 87.724, 191.460],
    ["M9", 87.724, 229.460],
    ["M9", 87.724, 235.460],
    ["M9", 87.724, 241.460],
    ["M9", 87.724, 279.460],
    ["M9", 87.724, 285.460],
    ["M9", 137.724, 29.460],
    ["M9", 137.724, 35.460],
    ["M9", 137.724, 41.460],
    ["M9", 137.724, 79.460],
    ["M9", 137.724, 85.460],
    ["M9", 137.724, 91.460],
    ["M9", 137.724, 129.460],
    ["M9", 137.724, 135.460],
    ["M9", 137.724, 141.460],
    ["M9", 137.724, 179.460],
    ["M9", 137.724, 185.460],
    ["M9", 137.724, 191.460],
    ["M9", 137.724, 229.460],
    ["M9", 137.724, 235.460],
    ["M9", 137.724, 241.460],
    ["M9", 137.724, 279.460],
    ["M9", 137.724, 285.460],
    ["M9", 187.724, 29.460],
    ["M9", 187.724, 35.460],
    ["M9", 187.724, 41.460],
    ["M9", 187.724, 79.460],
    ["M9", 187.724, 85.460],
    ["M9", 187.724, 91.460],
    ["M9", 187.724, 129.460],
    ["M9", 187.724, 135.460],
    ["M9", 187.724, 141.460],
    ["M9", 187.724, 179.460],
    ["M9", 187.724, 185.460],
    ["M9", 187.724, 191.460],
    ["M9", 187.724, 229.460],
    ["M9", 187.724, 235.460],
    ["M9", 187.724, 241.460],
    ["M9", 187.724, 279.460],
    ["M9", 187.724, 285.460]
]
