# Feed points of the drop analysis on the die of tdc_top, written by
# scripts/bump_sources.py from the bumps that the top floorplan placed on
# their M9 straps (bumps.csv in the top's build folder). Each bump is fed at
# up to three points along the strap under its pad. Run make top-sources
# after the floorplan moves. make check-top-sources fails on a hand edit.
[power]
sources.VDD = [
    ["M9", 19.636, 17.150],
    ["M9", 19.636, 23.150],
    ["M9", 19.636, 29.150],
    ["M9", 19.636, 67.150],
    ["M9", 19.636, 73.150],
    ["M9", 19.636, 79.150],
    ["M9", 19.636, 117.150],
    ["M9", 19.636, 123.150],
    ["M9", 19.636, 129.150],
    ["M9", 19.636, 167.150],
    ["M9", 19.636, 173.150],
    ["M9", 19.636, 179.150],
    ["M9", 19.636, 217.150],
    ["M9", 19.636, 223.150],
    ["M9", 19.636, 229.150],
    ["M9", 19.636, 267.150],
    ["M9", 19.636, 273.150],
    ["M9", 19.636, 279.150],
    ["M9", 69.636, 17.150],
    ["M9", 69.636, 23.150],
    ["M9", 69.636, 29.150],
    ["M9", 69.636, 67.150],
    ["M9", 69.636, 73.150],
    ["M9", 69.636, 79.150],
    ["M9", 69.636, 117.150],
    ["M9", 69.636, 123.150],
    ["M9", 69.636, 129.150],
    ["M9", 69.636, 167.150],
    ["M9", 69.636, 173.150],
    ["M9", 69.636, 179.150],
    ["M9", 69.636, 217.150],
    ["M9", 69.636, 223.150],
    ["M9", 69.636, 229.150],
    ["M9", 69.636, 267.150],
    ["M9", 69.636, 273.150],
    ["M9", 69.636, 279.150],
    ["M9", 119.636, 17.150],
    ["M9", 119.636, 23.150],
    ["M9", 119.636, 29.150],
    ["M9", 119.636, 67.150],
    ["M9", 119.636, 73.150],
    ["M9", 119.636, 79.150],
    ["M9", 119.636, 167.150],
    ["M9", 119.636, 173.150],
    ["M9", 119.636, 179.150],
    ["M9", 119.636, 217.150],
    ["M9", 119.636, 223.150],
    ["M9", 119.636, 229.150],
    ["M9", 119.636, 267.150],
    ["M9", 119.636, 273.150],
    ["M9", 119.636, 279.150],
    ["M9", 169.636, 17.150],
    ["M9", 169.636, 23.150],
    ["M9", 169.636, 29.150],
    ["M9", 169.636, 67.150],
    ["M9", 169.636, 73.150],
    ["M9", 169.636, 79.150],
    ["M9", 169.636, 117.150],
    ["M9", 169.636, 123.150],
    ["M9", 169.636, 129.150],
    ["M9", 169.636, 167.150],
    ["M9", 169.636, 173.150],
    ["M9", 169.636, 179.150],
    ["M9", 169.636, 217.150],
    ["M9", 169.636, 223.150],
    ["M9", 169.636, 229.150],
    ["M9", 169.636, 267.150],
    ["M9", 169.636, 273.150],
    ["M9", 169.636, 279.150]
]
sources.VSS = [
    ["M9", 44.636, 42.150],
    ["M9", 44.636, 48.150],
    ["M9", 44.636, 54.150],
    ["M9", 44.636, 92.150],
    ["M9", 44.636, 98.150],
    ["M9", 44.636, 104.150],
    ["M9", 44.636, 142.150],
    ["M9", 44.636, 148.150],
    ["M9", 44.636, 154.150],
    ["M9", 44.636, 192.150],
    ["M9", 44.636, 198.150],
    ["M9", 44.636, 204.150],
    ["M9", 44.636, 242.150],
    ["M9", 44.636, 248.150],
    ["M9", 44.636, 254.150],
    ["M9", 44.636, 292.150],
    ["M9", 44.636, 298.150],
    ["M9", 44.636, 304.150],
    ["M9", 94.636, 42.150],
    ["M9", 94.636, 48.150],
    ["M9", 94.636, 54.150],
    ["M9", 94.636, 92.150],
    ["M9", 94.636, 98.150],
    ["M9", 94.636, 104.150],
    ["M9", 94.636, 192.150],
    ["M9", 94.636, 198.150],
    ["M9", 94.636, 204.150],
    ["M9", 94.636, 242.150],
    ["M9", 94.636, 248.150],
    ["M9", 94.636, 254.150],
    ["M9", 94.636, 292.150],
    ["M9", 94.636, 298.150],
    ["M9", 94.636, 304.150],
    ["M9", 144.636, 42.150],
    ["M9", 144.636, 48.150],
    ["M9", 144.636, 54.150],
    ["M9", 144.636, 92.150],
    ["M9", 144.636, 98.150],
    ["M9", 144.636, 104.150],
    ["M9", 144.636, 142.150],
    ["M9", 144.636, 148.150],
    ["M9", 144.636, 154.150],
    ["M9", 144.636, 192.150],
    ["M9", 144.636, 198.150],
    ["M9", 144.636, 204.150],
    ["M9", 144.636, 242.150],
    ["M9", 144.636, 248.150],
    ["M9", 144.636, 254.150],
    ["M9", 144.636, 292.150],
    ["M9", 144.636, 298.150],
    ["M9", 144.636, 304.150],
    ["M9", 194.636, 42.150],
    ["M9", 194.636, 48.150],
    ["M9", 194.636, 54.150],
    ["M9", 194.636, 92.150],
    ["M9", 194.636, 98.150],
    ["M9", 194.636, 104.150],
    ["M9", 194.636, 142.150],
    ["M9", 194.636, 148.150],
    ["M9", 194.636, 154.150],
    ["M9", 194.636, 192.150],
    ["M9", 194.636, 198.150],
    ["M9", 194.636, 204.150],
    ["M9", 194.636, 242.150],
    ["M9", 194.636, 248.150],
    ["M9", 194.636, 254.150],
    ["M9", 194.636, 292.150],
    ["M9", 194.636, 298.150],
    ["M9", 194.636, 304.150]
]
