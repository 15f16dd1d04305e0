# Bump feed points of the gemm_engine_c4 grid, written by scripts/bump_sources.py from the
# routed DEF. Generated; run the script again when the M9 straps or the outline change.
# VDD pads centred at (37 + 50i, -3 + 50j) um
# VSS pads centred at (34.832 + 50i, 17 + 50j) um
# Pads that lie partly outside the die feed the straps under their inner part.

[power]
sources.VDD = [
    ["M9", 38.432, 1.000],
    ["M9", 38.432, 5.000],
    ["M9", 38.432, 39.000],
    ["M9", 38.432, 43.000],
    ["M9", 38.432, 47.000],
    ["M9", 38.432, 51.000],
    ["M9", 38.432, 55.000],
    ["M9", 38.432, 89.000],
    ["M9", 38.432, 93.000],
    ["M9", 38.432, 97.000],
    ["M9", 38.432, 101.000],
    ["M9", 38.432, 105.000],
    ["M9", 38.432, 139.000],
    ["M9", 38.432, 143.000],
    ["M9", 38.432, 147.000],
    ["M9", 38.432, 151.000],
    ["M9", 38.432, 155.000],
    ["M9", 38.432, 189.000],
    ["M9", 38.432, 193.000],
    ["M9", 38.432, 197.000],
    ["M9", 38.432, 201.000],
    ["M9", 38.432, 205.000],
    ["M9", 38.432, 239.000],
    ["M9", 38.432, 243.000],
    ["M9", 38.432, 247.000],
    ["M9", 38.432, 251.000],
    ["M9", 38.432, 255.000],
    ["M9", 38.432, 289.000],
    ["M9", 38.432, 293.000],
    ["M9", 38.432, 297.000],
    ["M9", 38.432, 301.000],
    ["M9", 38.432, 305.000],
    ["M9", 92.432, 1.000],
    ["M9", 92.432, 5.000],
    ["M9", 81.632, 1.000],
    ["M9", 81.632, 5.000],
    ["M9", 92.432, 39.000],
    ["M9", 92.432, 43.000],
    ["M9", 92.432, 47.000],
    ["M9", 92.432, 51.000],
    ["M9", 92.432, 55.000],
    ["M9", 81.632, 39.000],
    ["M9", 81.632, 43.000],
    ["M9", 81.632, 47.000],
    ["M9", 81.632, 51.000],
    ["M9", 81.632, 55.000],
    ["M9", 92.432, 89.000],
    ["M9", 92.432, 93.000],
    ["M9", 92.432, 97.000],
    ["M9", 92.432, 101.000],
    ["M9", 92.432, 105.000],
    ["M9", 81.632, 89.000],
    ["M9", 81.632, 93.000],
    ["M9", 81.632, 97.000],
    ["M9", 81.632, 101.000],
    ["M9", 81.632, 105.000],
    ["M9", 92.432, 139.000],
    ["M9", 92.432, 143.000],
    ["M9", 92.432, 147.000],
    ["M9", 92.432, 151.000],
    ["M9", 92.432, 155.000],
    ["M9", 81.632, 139.000],
    ["M9", 81.632, 143.000],
    ["M9", 81.632, 147.000],
    ["M9", 81.632, 151.000],
    ["M9", 81.632, 155.000],
    ["M9", 92.432, 189.000],
    ["M9", 92.432, 193.000],
    ["M9", 92.432, 197.000],
    ["M9", 92.432, 201.000],
    ["M9", 92.432, 205.000],
    ["M9", 81.632, 189.000],
    ["M9", 81.632, 193.000],
    ["M9", 81.632, 197.000],
    ["M9", 81.632, 201.000],
    ["M9", 81.632, 205.000],
    ["M9", 92.432, 239.000],
    ["M9", 92.432, 243.000],
    ["M9", 92.432, 247.000],
    ["M9", 92.432, 251.000],
    ["M9", 92.432, 255.000],
    ["M9", 81.632, 239.000],
    ["M9", 81.632, 243.000],
    ["M9", 81.632, 247.000],
    ["M9", 81.632, 251.000],
    ["M9", 81.632, 255.000],
    ["M9", 92.432, 289.000],
    ["M9", 92.432, 293.000],
    ["M9", 92.432, 297.000],
    ["M9", 92.432, 301.000],
    ["M9", 92.432, 305.000],
    ["M9", 81.632, 289.000],
    ["M9", 81.632, 293.000],
    ["M9", 81.632, 297.000],
    ["M9", 81.632, 301.000],
    ["M9", 81.632, 305.000],
    ["M9", 135.632, 1.000],
    ["M9", 135.632, 5.000],
    ["M9", 135.632, 39.000],
    ["M9", 135.632, 43.000],
    ["M9", 135.632, 47.000],
    ["M9", 135.632, 51.000],
    ["M9", 135.632, 55.000],
    ["M9", 135.632, 89.000],
    ["M9", 135.632, 93.000],
    ["M9", 135.632, 97.000],
    ["M9", 135.632, 101.000],
    ["M9", 135.632, 105.000],
    ["M9", 135.632, 139.000],
    ["M9", 135.632, 143.000],
    ["M9", 135.632, 147.000],
    ["M9", 135.632, 151.000],
    ["M9", 135.632, 155.000],
    ["M9", 135.632, 189.000],
    ["M9", 135.632, 193.000],
    ["M9", 135.632, 197.000],
    ["M9", 135.632, 201.000],
    ["M9", 135.632, 205.000],
    ["M9", 135.632, 239.000],
    ["M9", 135.632, 243.000],
    ["M9", 135.632, 247.000],
    ["M9", 135.632, 251.000],
    ["M9", 135.632, 255.000],
    ["M9", 135.632, 289.000],
    ["M9", 135.632, 293.000],
    ["M9", 135.632, 297.000],
    ["M9", 135.632, 301.000],
    ["M9", 135.632, 305.000],
    ["M9", 189.632, 1.000],
    ["M9", 189.632, 5.000],
    ["M9", 178.832, 1.000],
    ["M9", 178.832, 5.000],
    ["M9", 189.632, 39.000],
    ["M9", 189.632, 43.000],
    ["M9", 189.632, 47.000],
    ["M9", 189.632, 51.000],
    ["M9", 189.632, 55.000],
    ["M9", 178.832, 39.000],
    ["M9", 178.832, 43.000],
    ["M9", 178.832, 47.000],
    ["M9", 178.832, 51.000],
    ["M9", 178.832, 55.000],
    ["M9", 189.632, 89.000],
    ["M9", 189.632, 93.000],
    ["M9", 189.632, 97.000],
    ["M9", 189.632, 101.000],
    ["M9", 189.632, 105.000],
    ["M9", 178.832, 89.000],
    ["M9", 178.832, 93.000],
    ["M9", 178.832, 97.000],
    ["M9", 178.832, 101.000],
    ["M9", 178.832, 105.000],
    ["M9", 189.632, 139.000],
    ["M9", 189.632, 143.000],
    ["M9", 189.632, 147.000],
    ["M9", 189.632, 151.000],
    ["M9", 189.632, 155.000],
    ["M9", 178.832, 139.000],
    ["M9", 178.832, 143.000],
    ["M9", 178.832, 147.000],
    ["M9", 178.832, 151.000],
    ["M9", 178.832, 155.000],
    ["M9", 189.632, 189.000],
    ["M9", 189.632, 193.000],
    ["M9", 189.632, 197.000],
    ["M9", 189.632, 201.000],
    ["M9", 189.632, 205.000],
    ["M9", 178.832, 189.000],
    ["M9", 178.832, 193.000],
    ["M9", 178.832, 197.000],
    ["M9", 178.832, 201.000],
    ["M9", 178.832, 205.000],
    ["M9", 189.632, 239.000],
    ["M9", 189.632, 243.000],
    ["M9", 189.632, 247.000],
    ["M9", 189.632, 251.000],
    ["M9", 189.632, 255.000],
    ["M9", 178.832, 239.000],
    ["M9", 178.832, 243.000],
    ["M9", 178.832, 247.000],
    ["M9", 178.832, 251.000],
    ["M9", 178.832, 255.000],
    ["M9", 189.632, 289.000],
    ["M9", 189.632, 293.000],
    ["M9", 189.632, 297.000],
    ["M9", 189.632, 301.000],
    ["M9", 189.632, 305.000],
    ["M9", 178.832, 289.000],
    ["M9", 178.832, 293.000],
    ["M9", 178.832, 297.000],
    ["M9", 178.832, 301.000],
    ["M9", 178.832, 305.000],
    ["M9", 243.632, 1.000],
    ["M9", 243.632, 5.000],
    ["M9", 232.832, 1.000],
    ["M9", 232.832, 5.000],
    ["M9", 243.632, 39.000],
    ["M9", 243.632, 43.000],
    ["M9", 243.632, 47.000],
    ["M9", 243.632, 51.000],
    ["M9", 243.632, 55.000],
    ["M9", 232.832, 39.000],
    ["M9", 232.832, 43.000],
    ["M9", 232.832, 47.000],
    ["M9", 232.832, 51.000],
    ["M9", 232.832, 55.000],
    ["M9", 243.632, 89.000],
    ["M9", 243.632, 93.000],
    ["M9", 243.632, 97.000],
    ["M9", 243.632, 101.000],
    ["M9", 243.632, 105.000],
    ["M9", 232.832, 89.000],
    ["M9", 232.832, 93.000],
    ["M9", 232.832, 97.000],
    ["M9", 232.832, 101.000],
    ["M9", 232.832, 105.000],
    ["M9", 243.632, 139.000],
    ["M9", 243.632, 143.000],
    ["M9", 243.632, 147.000],
    ["M9", 243.632, 151.000],
    ["M9", 243.632, 155.000],
    ["M9", 232.832, 139.000],
    ["M9", 232.832, 143.000],
    ["M9", 232.832, 147.000],
    ["M9", 232.832, 151.000],
    ["M9", 232.832, 155.000],
    ["M9", 243.632, 189.000],
    ["M9", 243.632, 193.000],
    ["M9", 243.632, 197.000],
    ["M9", 243.632, 201.000],
    ["M9", 243.632, 205.000],
    ["M9", 232.832, 189.000],
    ["M9", 232.832, 193.000],
    ["M9", 232.832, 197.000],
    ["M9", 232.832, 201.000],
    ["M9", 232.832, 205.000],
    ["M9", 243.632, 239.000],
    ["M9", 243.632, 243.000],
    ["M9", 243.632, 247.000],
    ["M9", 243.632, 251.000],
    ["M9", 243.632, 255.000],
    ["M9", 232.832, 239.000],
    ["M9", 232.832, 243.000],
    ["M9", 232.832, 247.000],
    ["M9", 232.832, 251.000],
    ["M9", 232.832, 255.000],
    ["M9", 243.632, 289.000],
    ["M9", 243.632, 293.000],
    ["M9", 243.632, 297.000],
    ["M9", 243.632, 301.000],
    ["M9", 243.632, 305.000],
    ["M9", 232.832, 289.000],
    ["M9", 232.832, 293.000],
    ["M9", 232.832, 297.000],
    ["M9", 232.832, 301.000],
    ["M9", 232.832, 305.000],
]
sources.VSS = [
    ["M9", 34.832, 9.000],
    ["M9", 34.832, 13.000],
    ["M9", 34.832, 17.000],
    ["M9", 34.832, 21.000],
    ["M9", 34.832, 25.000],
    ["M9", 34.832, 59.000],
    ["M9", 34.832, 63.000],
    ["M9", 34.832, 67.000],
    ["M9", 34.832, 71.000],
    ["M9", 34.832, 75.000],
    ["M9", 34.832, 109.000],
    ["M9", 34.832, 113.000],
    ["M9", 34.832, 117.000],
    ["M9", 34.832, 121.000],
    ["M9", 34.832, 125.000],
    ["M9", 34.832, 159.000],
    ["M9", 34.832, 163.000],
    ["M9", 34.832, 167.000],
    ["M9", 34.832, 171.000],
    ["M9", 34.832, 175.000],
    ["M9", 34.832, 209.000],
    ["M9", 34.832, 213.000],
    ["M9", 34.832, 217.000],
    ["M9", 34.832, 221.000],
    ["M9", 34.832, 225.000],
    ["M9", 34.832, 259.000],
    ["M9", 34.832, 263.000],
    ["M9", 34.832, 267.000],
    ["M9", 34.832, 271.000],
    ["M9", 34.832, 275.000],
    ["M9", 88.832, 9.000],
    ["M9", 88.832, 13.000],
    ["M9", 88.832, 17.000],
    ["M9", 88.832, 21.000],
    ["M9", 88.832, 25.000],
    ["M9", 78.032, 9.000],
    ["M9", 78.032, 13.000],
    ["M9", 78.032, 17.000],
    ["M9", 78.032, 21.000],
    ["M9", 78.032, 25.000],
    ["M9", 88.832, 59.000],
    ["M9", 88.832, 63.000],
    ["M9", 88.832, 67.000],
    ["M9", 88.832, 71.000],
    ["M9", 88.832, 75.000],
    ["M9", 78.032, 59.000],
    ["M9", 78.032, 63.000],
    ["M9", 78.032, 67.000],
    ["M9", 78.032, 71.000],
    ["M9", 78.032, 75.000],
    ["M9", 88.832, 109.000],
    ["M9", 88.832, 113.000],
    ["M9", 88.832, 117.000],
    ["M9", 88.832, 121.000],
    ["M9", 88.832, 125.000],
    ["M9", 78.032, 109.000],
    ["M9", 78.032, 113.000],
    ["M9", 78.032, 117.000],
    ["M9", 78.032, 121.000],
    ["M9", 78.032, 125.000],
    ["M9", 88.832, 159.000],
    ["M9", 88.832, 163.000],
    ["M9", 88.832, 167.000],
    ["M9", 88.832, 171.000],
    ["M9", 88.832, 175.000],
    ["M9", 78.032, 159.000],
    ["M9", 78.032, 163.000],
    ["M9", 78.032, 167.000],
    ["M9", 78.032, 171.000],
    ["M9", 78.032, 175.000],
    ["M9", 88.832, 209.000],
    ["M9", 88.832, 213.000],
    ["M9", 88.832, 217.000],
    ["M9", 88.832, 221.000],
    ["M9", 88.832, 225.000],
    ["M9", 78.032, 209.000],
    ["M9", 78.032, 213.000],
    ["M9", 78.032, 217.000],
    ["M9", 78.032, 221.000],
    ["M9", 78.032, 225.000],
    ["M9", 88.832, 259.000],
    ["M9", 88.832, 263.000],
    ["M9", 88.832, 267.000],
    ["M9", 88.832, 271.000],
    ["M9", 88.832, 275.000],
    ["M9", 78.032, 259.000],
    ["M9", 78.032, 263.000],
    ["M9", 78.032, 267.000],
    ["M9", 78.032, 271.000],
    ["M9", 78.032, 275.000],
    ["M9", 142.832, 9.000],
    ["M9", 142.832, 13.000],
    ["M9", 142.832, 17.000],
    ["M9", 142.832, 21.000],
    ["M9", 142.832, 25.000],
    ["M9", 132.032, 9.000],
    ["M9", 132.032, 13.000],
    ["M9", 132.032, 17.000],
    ["M9", 132.032, 21.000],
    ["M9", 132.032, 25.000],
    ["M9", 142.832, 59.000],
    ["M9", 142.832, 63.000],
    ["M9", 142.832, 67.000],
    ["M9", 142.832, 71.000],
    ["M9", 142.832, 75.000],
    ["M9", 132.032, 59.000],
    ["M9", 132.032, 63.000],
    ["M9", 132.032, 67.000],
    ["M9", 132.032, 71.000],
    ["M9", 132.032, 75.000],
    ["M9", 142.832, 109.000],
    ["M9", 142.832, 113.000],
    ["M9", 142.832, 117.000],
    ["M9", 142.832, 121.000],
    ["M9", 142.832, 125.000],
    ["M9", 132.032, 109.000],
    ["M9", 132.032, 113.000],
    ["M9", 132.032, 117.000],
    ["M9", 132.032, 121.000],
    ["M9", 132.032, 125.000],
    ["M9", 142.832, 159.000],
    ["M9", 142.832, 163.000],
    ["M9", 142.832, 167.000],
    ["M9", 142.832, 171.000],
    ["M9", 142.832, 175.000],
    ["M9", 132.032, 159.000],
    ["M9", 132.032, 163.000],
    ["M9", 132.032, 167.000],
    ["M9", 132.032, 171.000],
    ["M9", 132.032, 175.000],
    ["M9", 142.832, 209.000],
    ["M9", 142.832, 213.000],
    ["M9", 142.832, 217.000],
    ["M9", 142.832, 221.000],
    ["M9", 142.832, 225.000],
    ["M9", 132.032, 209.000],
    ["M9", 132.032, 213.000],
    ["M9", 132.032, 217.000],
    ["M9", 132.032, 221.000],
    ["M9", 132.032, 225.000],
    ["M9", 142.832, 259.000],
    ["M9", 142.832, 263.000],
    ["M9", 142.832, 267.000],
    ["M9", 142.832, 271.000],
    ["M9", 142.832, 275.000],
    ["M9", 132.032, 259.000],
    ["M9", 132.032, 263.000],
    ["M9", 132.032, 267.000],
    ["M9", 132.032, 271.000],
    ["M9", 132.032, 275.000],
    ["M9", 186.032, 9.000],
    ["M9", 186.032, 13.000],
    ["M9", 186.032, 17.000],
    ["M9", 186.032, 21.000],
    ["M9", 186.032, 25.000],
    ["M9", 186.032, 59.000],
    ["M9", 186.032, 63.000],
    ["M9", 186.032, 67.000],
    ["M9", 186.032, 71.000],
    ["M9", 186.032, 75.000],
    ["M9", 186.032, 109.000],
    ["M9", 186.032, 113.000],
    ["M9", 186.032, 117.000],
    ["M9", 186.032, 121.000],
    ["M9", 186.032, 125.000],
    ["M9", 186.032, 159.000],
    ["M9", 186.032, 163.000],
    ["M9", 186.032, 167.000],
    ["M9", 186.032, 171.000],
    ["M9", 186.032, 175.000],
    ["M9", 186.032, 209.000],
    ["M9", 186.032, 213.000],
    ["M9", 186.032, 217.000],
    ["M9", 186.032, 221.000],
    ["M9", 186.032, 225.000],
    ["M9", 186.032, 259.000],
    ["M9", 186.032, 263.000],
    ["M9", 186.032, 267.000],
    ["M9", 186.032, 271.000],
    ["M9", 186.032, 275.000],
    ["M9", 240.032, 9.000],
    ["M9", 240.032, 13.000],
    ["M9", 240.032, 17.000],
    ["M9", 240.032, 21.000],
    ["M9", 240.032, 25.000],
    ["M9", 229.232, 9.000],
    ["M9", 229.232, 13.000],
    ["M9", 229.232, 17.000],
    ["M9", 229.232, 21.000],
    ["M9", 229.232, 25.000],
    ["M9", 240.032, 59.000],
    ["M9", 240.032, 63.000],
    ["M9", 240.032, 67.000],
    ["M9", 240.032, 71.000],
    ["M9", 240.032, 75.000],
    ["M9", 229.232, 59.000],
    ["M9", 229.232, 63.000],
    ["M9", 229.232, 67.000],
    ["M9", 229.232, 71.000],
    ["M9", 229.232, 75.000],
    ["M9", 240.032, 109.000],
    ["M9", 240.032, 113.000],
    ["M9", 240.032, 117.000],
    ["M9", 240.032, 121.000],
    ["M9", 240.032, 125.000],
    ["M9", 229.232, 109.000],
    ["M9", 229.232, 113.000],
    ["M9", 229.232, 117.000],
    ["M9", 229.232, 121.000],
    ["M9", 229.232, 125.000],
    ["M9", 240.032, 159.000],
    ["M9", 240.032, 163.000],
    ["M9", 240.032, 167.000],
    ["M9", 240.032, 171.000],
    ["M9", 240.032, 175.000],
    ["M9", 229.232, 159.000],
    ["M9", 229.232, 163.000],
    ["M9", 229.232, 167.000],
    ["M9", 229.232, 171.000],
    ["M9", 229.232, 175.000],
    ["M9", 240.032, 209.000],
    ["M9", 240.032, 213.000],
    ["M9", 240.032, 217.000],
    ["M9", 240.032, 221.000],
    ["M9", 240.032, 225.000],
    ["M9", 229.232, 209.000],
    ["M9", 229.232, 213.000],
    ["M9", 229.232, 217.000],
    ["M9", 229.232, 221.000],
    ["M9", 229.232, 225.000],
    ["M9", 240.032, 259.000],
    ["M9", 240.032, 263.000],
    ["M9", 240.032, 267.000],
    ["M9", 240.032, 271.000],
    ["M9", 240.032, 275.000],
    ["M9", 229.232, 259.000],
    ["M9", 229.232, 263.000],
    ["M9", 229.232, 267.000],
    ["M9", 229.232, 271.000],
    ["M9", 229.232, 275.000],
]
