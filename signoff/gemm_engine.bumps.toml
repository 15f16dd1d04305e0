# Bump feed points of the gemm_engine grid, written by scripts/bump_sources.py from the
# routed DEF. Generated; run the script again when the M9 straps or the outline change.
# VDD pads centred at (38 + 50i, 38 + 50j) um
# VSS pads centred at (34.832 + 50i, -7 + 50j) um
# Pads that lie partly outside the die feed the straps under their inner part.

[power]
sources.VDD = [
    ["M9", 38.432, 30.000],
    ["M9", 38.432, 34.000],
    ["M9", 38.432, 38.000],
    ["M9", 38.432, 42.000],
    ["M9", 38.432, 46.000],
    ["M9", 38.432, 80.000],
    ["M9", 38.432, 84.000],
    ["M9", 38.432, 88.000],
    ["M9", 38.432, 92.000],
    ["M9", 38.432, 96.000],
    ["M9", 38.432, 130.000],
    ["M9", 38.432, 134.000],
    ["M9", 38.432, 138.000],
    ["M9", 38.432, 142.000],
    ["M9", 38.432, 146.000],
    ["M9", 38.432, 180.000],
    ["M9", 38.432, 184.000],
    ["M9", 38.432, 188.000],
    ["M9", 38.432, 192.000],
    ["M9", 38.432, 196.000],
    ["M9", 38.432, 230.000],
    ["M9", 38.432, 234.000],
    ["M9", 38.432, 238.000],
    ["M9", 38.432, 242.000],
    ["M9", 38.432, 246.000],
    ["M9", 38.432, 280.000],
    ["M9", 38.432, 284.000],
    ["M9", 38.432, 288.000],
    ["M9", 38.432, 292.000],
    ["M9", 38.432, 296.000],
    ["M9", 38.432, 330.000],
    ["M9", 38.432, 334.000],
    ["M9", 92.432, 30.000],
    ["M9", 92.432, 34.000],
    ["M9", 92.432, 38.000],
    ["M9", 92.432, 42.000],
    ["M9", 92.432, 46.000],
    ["M9", 81.632, 30.000],
    ["M9", 81.632, 34.000],
    ["M9", 81.632, 38.000],
    ["M9", 81.632, 42.000],
    ["M9", 81.632, 46.000],
    ["M9", 92.432, 80.000],
    ["M9", 92.432, 84.000],
    ["M9", 92.432, 88.000],
    ["M9", 92.432, 92.000],
    ["M9", 92.432, 96.000],
    ["M9", 81.632, 80.000],
    ["M9", 81.632, 84.000],
    ["M9", 81.632, 88.000],
    ["M9", 81.632, 92.000],
    ["M9", 81.632, 96.000],
    ["M9", 92.432, 130.000],
    ["M9", 92.432, 134.000],
    ["M9", 92.432, 138.000],
    ["M9", 92.432, 142.000],
    ["M9", 92.432, 146.000],
    ["M9", 81.632, 130.000],
    ["M9", 81.632, 134.000],
    ["M9", 81.632, 138.000],
    ["M9", 81.632, 142.000],
    ["M9", 81.632, 146.000],
    ["M9", 92.432, 180.000],
    ["M9", 92.432, 184.000],
    ["M9", 92.432, 188.000],
    ["M9", 92.432, 192.000],
    ["M9", 92.432, 196.000],
    ["M9", 81.632, 180.000],
    ["M9", 81.632, 184.000],
    ["M9", 81.632, 188.000],
    ["M9", 81.632, 192.000],
    ["M9", 81.632, 196.000],
    ["M9", 92.432, 230.000],
    ["M9", 92.432, 234.000],
    ["M9", 92.432, 238.000],
    ["M9", 92.432, 242.000],
    ["M9", 92.432, 246.000],
    ["M9", 81.632, 230.000],
    ["M9", 81.632, 234.000],
    ["M9", 81.632, 238.000],
    ["M9", 81.632, 242.000],
    ["M9", 81.632, 246.000],
    ["M9", 92.432, 280.000],
    ["M9", 92.432, 284.000],
    ["M9", 92.432, 288.000],
    ["M9", 92.432, 292.000],
    ["M9", 92.432, 296.000],
    ["M9", 81.632, 280.000],
    ["M9", 81.632, 284.000],
    ["M9", 81.632, 288.000],
    ["M9", 81.632, 292.000],
    ["M9", 81.632, 296.000],
    ["M9", 92.432, 330.000],
    ["M9", 92.432, 334.000],
    ["M9", 81.632, 330.000],
    ["M9", 81.632, 334.000],
    ["M9", 146.432, 30.000],
    ["M9", 146.432, 34.000],
    ["M9", 146.432, 38.000],
    ["M9", 146.432, 42.000],
    ["M9", 146.432, 46.000],
    ["M9", 135.632, 30.000],
    ["M9", 135.632, 34.000],
    ["M9", 135.632, 38.000],
    ["M9", 135.632, 42.000],
    ["M9", 135.632, 46.000],
    ["M9", 146.432, 80.000],
    ["M9", 146.432, 84.000],
    ["M9", 146.432, 88.000],
    ["M9", 146.432, 92.000],
    ["M9", 146.432, 96.000],
    ["M9", 135.632, 80.000],
    ["M9", 135.632, 84.000],
    ["M9", 135.632, 88.000],
    ["M9", 135.632, 92.000],
    ["M9", 135.632, 96.000],
    ["M9", 146.432, 130.000],
    ["M9", 146.432, 134.000],
    ["M9", 146.432, 138.000],
    ["M9", 146.432, 142.000],
    ["M9", 146.432, 146.000],
    ["M9", 135.632, 130.000],
    ["M9", 135.632, 134.000],
    ["M9", 135.632, 138.000],
    ["M9", 135.632, 142.000],
    ["M9", 135.632, 146.000],
    ["M9", 146.432, 180.000],
    ["M9", 146.432, 184.000],
    ["M9", 146.432, 188.000],
    ["M9", 146.432, 192.000],
    ["M9", 146.432, 196.000],
    ["M9", 135.632, 180.000],
    ["M9", 135.632, 184.000],
    ["M9", 135.632, 188.000],
    ["M9", 135.632, 192.000],
    ["M9", 135.632, 196.000],
    ["M9", 146.432, 230.000],
    ["M9", 146.432, 234.000],
    ["M9", 146.432, 238.000],
    ["M9", 146.432, 242.000],
    ["M9", 146.432, 246.000],
    ["M9", 135.632, 230.000],
    ["M9", 135.632, 234.000],
    ["M9", 135.632, 238.000],
    ["M9", 135.632, 242.000],
    ["M9", 135.632, 246.000],
    ["M9", 146.432, 280.000],
    ["M9", 146.432, 284.000],
    ["M9", 146.432, 288.000],
    ["M9", 146.432, 292.000],
    ["M9", 146.432, 296.000],
    ["M9", 135.632, 280.000],
    ["M9", 135.632, 284.000],
    ["M9", 135.632, 288.000],
    ["M9", 135.632, 292.000],
    ["M9", 135.632, 296.000],
    ["M9", 146.432, 330.000],
    ["M9", 146.432, 334.000],
    ["M9", 135.632, 330.000],
    ["M9", 135.632, 334.000],
    ["M9", 189.632, 30.000],
    ["M9", 189.632, 34.000],
    ["M9", 189.632, 38.000],
    ["M9", 189.632, 42.000],
    ["M9", 189.632, 46.000],
    ["M9", 189.632, 80.000],
    ["M9", 189.632, 84.000],
    ["M9", 189.632, 88.000],
    ["M9", 189.632, 92.000],
    ["M9", 189.632, 96.000],
    ["M9", 189.632, 130.000],
    ["M9", 189.632, 134.000],
    ["M9", 189.632, 138.000],
    ["M9", 189.632, 142.000],
    ["M9", 189.632, 146.000],
    ["M9", 189.632, 180.000],
    ["M9", 189.632, 184.000],
    ["M9", 189.632, 188.000],
    ["M9", 189.632, 192.000],
    ["M9", 189.632, 196.000],
    ["M9", 189.632, 230.000],
    ["M9", 189.632, 234.000],
    ["M9", 189.632, 238.000],
    ["M9", 189.632, 242.000],
    ["M9", 189.632, 246.000],
    ["M9", 189.632, 280.000],
    ["M9", 189.632, 284.000],
    ["M9", 189.632, 288.000],
    ["M9", 189.632, 292.000],
    ["M9", 189.632, 296.000],
    ["M9", 189.632, 330.000],
    ["M9", 189.632, 334.000],
    ["M9", 243.632, 30.000],
    ["M9", 243.632, 34.000],
    ["M9", 243.632, 38.000],
    ["M9", 243.632, 42.000],
    ["M9", 243.632, 46.000],
    ["M9", 232.832, 30.000],
    ["M9", 232.832, 34.000],
    ["M9", 232.832, 38.000],
    ["M9", 232.832, 42.000],
    ["M9", 232.832, 46.000],
    ["M9", 243.632, 80.000],
    ["M9", 243.632, 84.000],
    ["M9", 243.632, 88.000],
    ["M9", 243.632, 92.000],
    ["M9", 243.632, 96.000],
    ["M9", 232.832, 80.000],
    ["M9", 232.832, 84.000],
    ["M9", 232.832, 88.000],
    ["M9", 232.832, 92.000],
    ["M9", 232.832, 96.000],
    ["M9", 243.632, 130.000],
    ["M9", 243.632, 134.000],
    ["M9", 243.632, 138.000],
    ["M9", 243.632, 142.000],
    ["M9", 243.632, 146.000],
    ["M9", 232.832, 130.000],
    ["M9", 232.832, 134.000],
    ["M9", 232.832, 138.000],
    ["M9", 232.832, 142.000],
    ["M9", 232.832, 146.000],
    ["M9", 243.632, 180.000],
    ["M9", 243.632, 184.000],
    ["M9", 243.632, 188.000],
    ["M9", 243.632, 192.000],
    ["M9", 243.632, 196.000],
    ["M9", 232.832, 180.000],
    ["M9", 232.832, 184.000],
    ["M9", 232.832, 188.000],
    ["M9", 232.832, 192.000],
    ["M9", 232.832, 196.000],
    ["M9", 243.632, 230.000],
    ["M9", 243.632, 234.000],
    ["M9", 243.632, 238.000],
    ["M9", 243.632, 242.000],
    ["M9", 243.632, 246.000],
    ["M9", 232.832, 230.000],
    ["M9", 232.832, 234.000],
    ["M9", 232.832, 238.000],
    ["M9", 232.832, 242.000],
    ["M9", 232.832, 246.000],
    ["M9", 243.632, 280.000],
    ["M9", 243.632, 284.000],
    ["M9", 243.632, 288.000],
    ["M9", 243.632, 292.000],
    ["M9", 243.632, 296.000],
    ["M9", 232.832, 280.000],
    ["M9", 232.832, 284.000],
    ["M9", 232.832, 288.000],
    ["M9", 232.832, 292.000],
    ["M9", 232.832, 296.000],
    ["M9", 243.632, 330.000],
    ["M9", 243.632, 334.000],
    ["M9", 232.832, 330.000],
    ["M9", 232.832, 334.000],
    ["M9", 285.716, 30.000],
    ["M9", 285.716, 34.000],
    ["M9", 285.716, 38.000],
    ["M9", 285.716, 42.000],
    ["M9", 285.716, 46.000],
    ["M9", 285.716, 80.000],
    ["M9", 285.716, 84.000],
    ["M9", 285.716, 88.000],
    ["M9", 285.716, 92.000],
    ["M9", 285.716, 96.000],
    ["M9", 285.716, 130.000],
    ["M9", 285.716, 134.000],
    ["M9", 285.716, 138.000],
    ["M9", 285.716, 142.000],
    ["M9", 285.716, 146.000],
    ["M9", 285.716, 180.000],
    ["M9", 285.716, 184.000],
    ["M9", 285.716, 188.000],
    ["M9", 285.716, 192.000],
    ["M9", 285.716, 196.000],
    ["M9", 285.716, 230.000],
    ["M9", 285.716, 234.000],
    ["M9", 285.716, 238.000],
    ["M9", 285.716, 242.000],
    ["M9", 285.716, 246.000],
    ["M9", 285.716, 280.000],
]
sources.VSS = [
    ["M9", 34.832, 1.000],
    ["M9", 34.832, 35.000],
    ["M9", 34.832, 39.000],
    ["M9", 34.832, 43.000],
    ["M9", 34.832, 47.000],
    ["M9", 34.832, 51.000],
    ["M9", 34.832, 85.000],
    ["M9", 34.832, 89.000],
    ["M9", 34.832, 93.000],
    ["M9", 34.832, 97.000],
    ["M9", 34.832, 101.000],
    ["M9", 34.832, 135.000],
    ["M9", 34.832, 139.000],
    ["M9", 34.832, 143.000],
    ["M9", 34.832, 147.000],
    ["M9", 34.832, 151.000],
    ["M9", 34.832, 185.000],
    ["M9", 34.832, 189.000],
    ["M9", 34.832, 193.000],
    ["M9", 34.832, 197.000],
    ["M9", 34.832, 201.000],
    ["M9", 34.832, 235.000],
    ["M9", 34.832, 239.000],
    ["M9", 34.832, 243.000],
    ["M9", 34.832, 247.000],
    ["M9", 34.832, 251.000],
    ["M9", 34.832, 285.000],
    ["M9", 34.832, 289.000],
    ["M9", 34.832, 293.000],
    ["M9", 34.832, 297.000],
    ["M9", 34.832, 301.000],
    ["M9", 88.832, 1.000],
    ["M9", 78.032, 1.000],
    ["M9", 88.832, 35.000],
    ["M9", 88.832, 39.000],
    ["M9", 88.832, 43.000],
    ["M9", 88.832, 47.000],
    ["M9", 88.832, 51.000],
    ["M9", 78.032, 35.000],
    ["M9", 78.032, 39.000],
    ["M9", 78.032, 43.000],
    ["M9", 78.032, 47.000],
    ["M9", 78.032, 51.000],
    ["M9", 88.832, 85.000],
    ["M9", 88.832, 89.000],
    ["M9", 88.832, 93.000],
    ["M9", 88.832, 97.000],
    ["M9", 88.832, 101.000],
    ["M9", 78.032, 85.000],
    ["M9", 78.032, 89.000],
    ["M9", 78.032, 93.000],
    ["M9", 78.032, 97.000],
    ["M9", 78.032, 101.000],
    ["M9", 88.832, 135.000],
    ["M9", 88.832, 139.000],
    ["M9", 88.832, 143.000],
    ["M9", 88.832, 147.000],
    ["M9", 88.832, 151.000],
    ["M9", 78.032, 135.000],
    ["M9", 78.032, 139.000],
    ["M9", 78.032, 143.000],
    ["M9", 78.032, 147.000],
    ["M9", 78.032, 151.000],
    ["M9", 88.832, 185.000],
    ["M9", 88.832, 189.000],
    ["M9", 88.832, 193.000],
    ["M9", 88.832, 197.000],
    ["M9", 88.832, 201.000],
    ["M9", 78.032, 185.000],
    ["M9", 78.032, 189.000],
    ["M9", 78.032, 193.000],
    ["M9", 78.032, 197.000],
    ["M9", 78.032, 201.000],
    ["M9", 88.832, 235.000],
    ["M9", 88.832, 239.000],
    ["M9", 88.832, 243.000],
    ["M9", 88.832, 247.000],
    ["M9", 88.832, 251.000],
    ["M9", 78.032, 235.000],
    ["M9", 78.032, 239.000],
    ["M9", 78.032, 243.000],
    ["M9", 78.032, 247.000],
    ["M9", 78.032, 251.000],
    ["M9", 88.832, 285.000],
    ["M9", 88.832, 289.000],
    ["M9", 88.832, 293.000],
    ["M9", 88.832, 297.000],
    ["M9", 88.832, 301.000],
    ["M9", 78.032, 285.000],
    ["M9", 78.032, 289.000],
    ["M9", 78.032, 293.000],
    ["M9", 78.032, 297.000],
    ["M9", 78.032, 301.000],
    ["M9", 142.832, 1.000],
    ["M9", 132.032, 1.000],
    ["M9", 142.832, 35.000],
    ["M9", 142.832, 39.000],
    ["M9", 142.832, 43.000],
    ["M9", 142.832, 47.000],
    ["M9", 142.832, 51.000],
    ["M9", 132.032, 35.000],
    ["M9", 132.032, 39.000],
    ["M9", 132.032, 43.000],
    ["M9", 132.032, 47.000],
    ["M9", 132.032, 51.000],
    ["M9", 142.832, 85.000],
    ["M9", 142.832, 89.000],
    ["M9", 142.832, 93.000],
    ["M9", 142.832, 97.000],
    ["M9", 142.832, 101.000],
    ["M9", 132.032, 85.000],
    ["M9", 132.032, 89.000],
    ["M9", 132.032, 93.000],
    ["M9", 132.032, 97.000],
    ["M9", 132.032, 101.000],
    ["M9", 142.832, 135.000],
    ["M9", 142.832, 139.000],
    ["M9", 142.832, 143.000],
    ["M9", 142.832, 147.000],
    ["M9", 142.832, 151.000],
    ["M9", 132.032, 135.000],
    ["M9", 132.032, 139.000],
    ["M9", 132.032, 143.000],
    ["M9", 132.032, 147.000],
    ["M9", 132.032, 151.000],
    ["M9", 142.832, 185.000],
    ["M9", 142.832, 189.000],
    ["M9", 142.832, 193.000],
    ["M9", 142.832, 197.000],
    ["M9", 142.832, 201.000],
    ["M9", 132.032, 185.000],
    ["M9", 132.032, 189.000],
    ["M9", 132.032, 193.000],
    ["M9", 132.032, 197.000],
    ["M9", 132.032, 201.000],
    ["M9", 142.832, 235.000],
    ["M9", 142.832, 239.000],
    ["M9", 142.832, 243.000],
    ["M9", 142.832, 247.000],
    ["M9", 142.832, 251.000],
    ["M9", 132.032, 235.000],
    ["M9", 132.032, 239.000],
    ["M9", 132.032, 243.000],
    ["M9", 132.032, 247.000],
    ["M9", 132.032, 251.000],
    ["M9", 142.832, 285.000],
    ["M9", 142.832, 289.000],
    ["M9", 142.832, 293.000],
    ["M9", 142.832, 297.000],
    ["M9", 142.832, 301.000],
    ["M9", 132.032, 285.000],
    ["M9", 132.032, 289.000],
    ["M9", 132.032, 293.000],
    ["M9", 132.032, 297.000],
    ["M9", 132.032, 301.000],
    ["M9", 186.032, 1.000],
    ["M9", 186.032, 35.000],
    ["M9", 186.032, 39.000],
    ["M9", 186.032, 43.000],
    ["M9", 186.032, 47.000],
    ["M9", 186.032, 51.000],
    ["M9", 186.032, 85.000],
    ["M9", 186.032, 89.000],
    ["M9", 186.032, 93.000],
    ["M9", 186.032, 97.000],
    ["M9", 186.032, 101.000],
    ["M9", 186.032, 135.000],
    ["M9", 186.032, 139.000],
    ["M9", 186.032, 143.000],
    ["M9", 186.032, 147.000],
    ["M9", 186.032, 151.000],
    ["M9", 186.032, 185.000],
    ["M9", 186.032, 189.000],
    ["M9", 186.032, 193.000],
    ["M9", 186.032, 197.000],
    ["M9", 186.032, 201.000],
    ["M9", 186.032, 235.000],
    ["M9", 186.032, 239.000],
    ["M9", 186.032, 243.000],
    ["M9", 186.032, 247.000],
    ["M9", 186.032, 251.000],
    ["M9", 186.032, 285.000],
    ["M9", 186.032, 289.000],
    ["M9", 186.032, 293.000],
    ["M9", 186.032, 297.000],
    ["M9", 186.032, 301.000],
    ["M9", 240.032, 1.000],
    ["M9", 229.232, 1.000],
    ["M9", 240.032, 35.000],
    ["M9", 240.032, 39.000],
    ["M9", 240.032, 43.000],
    ["M9", 240.032, 47.000],
    ["M9", 240.032, 51.000],
    ["M9", 229.232, 35.000],
    ["M9", 229.232, 39.000],
    ["M9", 229.232, 43.000],
    ["M9", 229.232, 47.000],
    ["M9", 229.232, 51.000],
    ["M9", 240.032, 85.000],
    ["M9", 240.032, 89.000],
    ["M9", 240.032, 93.000],
    ["M9", 240.032, 97.000],
    ["M9", 240.032, 101.000],
    ["M9", 229.232, 85.000],
    ["M9", 229.232, 89.000],
    ["M9", 229.232, 93.000],
    ["M9", 229.232, 97.000],
    ["M9", 229.232, 101.000],
    ["M9", 240.032, 135.000],
    ["M9", 240.032, 139.000],
    ["M9", 240.032, 143.000],
    ["M9", 240.032, 147.000],
    ["M9", 240.032, 151.000],
    ["M9", 229.232, 135.000],
    ["M9", 229.232, 139.000],
    ["M9", 229.232, 143.000],
    ["M9", 229.232, 147.000],
    ["M9", 229.232, 151.000],
    ["M9", 240.032, 185.000],
    ["M9", 240.032, 189.000],
    ["M9", 240.032, 193.000],
    ["M9", 240.032, 197.000],
    ["M9", 240.032, 201.000],
    ["M9", 229.232, 185.000],
    ["M9", 229.232, 189.000],
    ["M9", 229.232, 193.000],
    ["M9", 229.232, 197.000],
    ["M9", 229.232, 201.000],
    ["M9", 240.032, 235.000],
    ["M9", 240.032, 239.000],
    ["M9", 240.032, 243.000],
    ["M9", 240.032, 247.000],
    ["M9", 240.032, 251.000],
    ["M9", 229.232, 235.000],
    ["M9", 229.232, 239.000],
    ["M9", 229.232, 243.000],
    ["M9", 229.232, 247.000],
    ["M9", 229.232, 251.000],
    ["M9", 240.032, 285.000],
    ["M9", 240.032, 289.000],
    ["M9", 240.032, 293.000],
    ["M9", 240.032, 297.000],
    ["M9", 240.032, 301.000],
    ["M9", 229.232, 285.000],
    ["M9", 229.232, 289.000],
    ["M9", 229.232, 293.000],
    ["M9", 229.232, 297.000],
    ["M9", 229.232, 301.000],
    ["M9", 283.232, 1.000],
    ["M9", 283.232, 35.000],
    ["M9", 283.232, 39.000],
    ["M9", 283.232, 43.000],
    ["M9", 283.232, 47.000],
    ["M9", 283.232, 51.000],
    ["M9", 283.232, 85.000],
    ["M9", 283.232, 89.000],
    ["M9", 283.232, 93.000],
    ["M9", 283.232, 97.000],
    ["M9", 283.232, 101.000],
    ["M9", 283.232, 135.000],
    ["M9", 283.232, 139.000],
    ["M9", 283.232, 143.000],
    ["M9", 283.232, 147.000],
    ["M9", 283.232, 151.000],
    ["M9", 283.232, 185.000],
    ["M9", 283.232, 189.000],
    ["M9", 283.232, 193.000],
    ["M9", 283.232, 197.000],
    ["M9", 283.232, 201.000],
    ["M9", 283.232, 235.000],
    ["M9", 283.232, 239.000],
    ["M9", 283.232, 243.000],
    ["M9", 283.232, 247.000],
    ["M9", 283.232, 251.000],
    ["M9", 283.232, 285.000],
    ["M9", 283.232, 289.000],
    ["M9", 283.232, 293.000],
    ["M9", 283.232, 297.000],
    ["M9", 283.232, 301.000],
]
