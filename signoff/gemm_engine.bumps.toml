# Bump feed points of the gemm_engine grid, written by scripts/bump_sources.py from the
# routed DEF. Generated; run the script again when the M9 straps or the outline change.

[power]
sources.VDD = [
    ["M9", 27.632, 17.000],
    ["M9", 27.632, 21.000],
    ["M9", 27.632, 25.000],
    ["M9", 27.632, 29.000],
    ["M9", 27.632, 33.000],
    ["M9", 16.832, 17.000],
    ["M9", 16.832, 21.000],
    ["M9", 16.832, 25.000],
    ["M9", 16.832, 29.000],
    ["M9", 16.832, 33.000],
    ["M9", 27.632, 67.000],
    ["M9", 27.632, 71.000],
    ["M9", 27.632, 75.000],
    ["M9", 27.632, 79.000],
    ["M9", 27.632, 83.000],
    ["M9", 16.832, 67.000],
    ["M9", 16.832, 71.000],
    ["M9", 16.832, 75.000],
    ["M9", 16.832, 79.000],
    ["M9", 16.832, 83.000],
    ["M9", 27.632, 117.000],
    ["M9", 27.632, 121.000],
    ["M9", 27.632, 125.000],
    ["M9", 27.632, 129.000],
    ["M9", 27.632, 133.000],
    ["M9", 16.832, 117.000],
    ["M9", 16.832, 121.000],
    ["M9", 16.832, 125.000],
    ["M9", 16.832, 129.000],
    ["M9", 16.832, 133.000],
    ["M9", 27.632, 167.000],
    ["M9", 27.632, 171.000],
    ["M9", 27.632, 175.000],
    ["M9", 27.632, 179.000],
    ["M9", 27.632, 183.000],
    ["M9", 16.832, 167.000],
    ["M9", 16.832, 171.000],
    ["M9", 16.832, 175.000],
    ["M9", 16.832, 179.000],
    ["M9", 16.832, 183.000],
    ["M9", 27.632, 217.000],
    ["M9", 27.632, 221.000],
    ["M9", 27.632, 225.000],
    ["M9", 27.632, 229.000],
    ["M9", 27.632, 233.000],
    ["M9", 16.832, 217.000],
    ["M9", 16.832, 221.000],
    ["M9", 16.832, 225.000],
    ["M9", 16.832, 229.000],
    ["M9", 16.832, 233.000],
    ["M9", 27.632, 267.000],
    ["M9", 27.632, 271.000],
    ["M9", 27.632, 275.000],
    ["M9", 27.632, 279.000],
    ["M9", 27.632, 283.000],
    ["M9", 16.832, 267.000],
    ["M9", 16.832, 271.000],
    ["M9", 16.832, 275.000],
    ["M9", 16.832, 279.000],
    ["M9", 16.832, 283.000],
    ["M9", 27.632, 317.000],
    ["M9", 27.632, 321.000],
    ["M9", 27.632, 325.000],
    ["M9", 27.632, 329.000],
    ["M9", 27.632, 333.000],
    ["M9", 16.832, 317.000],
    ["M9", 16.832, 321.000],
    ["M9", 16.832, 325.000],
    ["M9", 16.832, 329.000],
    ["M9", 16.832, 333.000],
    ["M9", 81.632, 17.000],
    ["M9", 81.632, 21.000],
    ["M9", 81.632, 25.000],
    ["M9", 81.632, 29.000],
    ["M9", 81.632, 33.000],
    ["M9", 70.832, 17.000],
    ["M9", 70.832, 21.000],
    ["M9", 70.832, 25.000],
    ["M9", 70.832, 29.000],
    ["M9", 70.832, 33.000],
    ["M9", 81.632, 67.000],
    ["M9", 81.632, 71.000],
    ["M9", 81.632, 75.000],
    ["M9", 81.632, 79.000],
    ["M9", 81.632, 83.000],
    ["M9", 70.832, 67.000],
    ["M9", 70.832, 71.000],
    ["M9", 70.832, 75.000],
    ["M9", 70.832, 79.000],
    ["M9", 70.832, 83.000],
    ["M9", 81.632, 117.000],
    ["M9", 81.632, 121.000],
    ["M9", 81.632, 125.000],
    ["M9", 81.632, 129.000],
    ["M9", 81.632, 133.000],
    ["M9", 70.832, 117.000],
    ["M9", 70.832, 121.000],
    ["M9", 70.832, 125.000],
    ["M9", 70.832, 129.000],
    ["M9", 70.832, 133.000],
    ["M9", 81.632, 167.000],
    ["M9", 81.632, 171.000],
    ["M9", 81.632, 175.000],
    ["M9", 81.632, 179.000],
    ["M9", 81.632, 183.000],
    ["M9", 70.832, 167.000],
    ["M9", 70.832, 171.000],
    ["M9", 70.832, 175.000],
    ["M9", 70.832, 179.000],
    ["M9", 70.832, 183.000],
    ["M9", 81.632, 217.000],
    ["M9", 81.632, 221.000],
    ["M9", 81.632, 225.000],
    ["M9", 81.632, 229.000],
    ["M9", 81.632, 233.000],
    ["M9", 70.832, 217.000],
    ["M9", 70.832, 221.000],
    ["M9", 70.832, 225.000],
    ["M9", 70.832, 229.000],
    ["M9", 70.832, 233.000],
    ["M9", 81.632, 267.000],
    ["M9", 81.632, 271.000],
    ["M9", 81.632, 275.000],
    ["M9", 81.632, 279.000],
    ["M9", 81.632, 283.000],
    ["M9", 70.832, 267.000],
    ["M9", 70.832, 271.000],
    ["M9", 70.832, 275.000],
    ["M9", 70.832, 279.000],
    ["M9", 70.832, 283.000],
    ["M9", 81.632, 317.000],
    ["M9", 81.632, 321.000],
    ["M9", 81.632, 325.000],
    ["M9", 81.632, 329.000],
    ["M9", 81.632, 333.000],
    ["M9", 70.832, 317.000],
    ["M9", 70.832, 321.000],
    ["M9", 70.832, 325.000],
    ["M9", 70.832, 329.000],
    ["M9", 70.832, 333.000],
    ["M9", 124.832, 17.000],
    ["M9", 124.832, 21.000],
    ["M9", 124.832, 25.000],
    ["M9", 124.832, 29.000],
    ["M9", 124.832, 33.000],
    ["M9", 124.832, 67.000],
    ["M9", 124.832, 71.000],
    ["M9", 124.832, 75.000],
    ["M9", 124.832, 79.000],
    ["M9", 124.832, 83.000],
    ["M9", 124.832, 117.000],
    ["M9", 124.832, 121.000],
    ["M9", 124.832, 125.000],
    ["M9", 124.832, 129.000],
    ["M9", 124.832, 133.000],
    ["M9", 124.832, 167.000],
    ["M9", 124.832, 171.000],
    ["M9", 124.832, 175.000],
    ["M9", 124.832, 179.000],
    ["M9", 124.832, 183.000],
    ["M9", 124.832, 217.000],
    ["M9", 124.832, 221.000],
    ["M9", 124.832, 225.000],
    ["M9", 124.832, 229.000],
    ["M9", 124.832, 233.000],
    ["M9", 124.832, 267.000],
    ["M9", 124.832, 271.000],
    ["M9", 124.832, 275.000],
    ["M9", 124.832, 279.000],
    ["M9", 124.832, 283.000],
    ["M9", 124.832, 317.000],
    ["M9", 124.832, 321.000],
    ["M9", 124.832, 325.000],
    ["M9", 124.832, 329.000],
    ["M9", 124.832, 333.000],
    ["M9", 178.832, 17.000],
    ["M9", 178.832, 21.000],
    ["M9", 178.832, 25.000],
    ["M9", 178.832, 29.000],
    ["M9", 178.832, 33.000],
    ["M9", 168.032, 17.000],
    ["M9", 168.032, 21.000],
    ["M9", 168.032, 25.000],
    ["M9", 168.032, 29.000],
    ["M9", 168.032, 33.000],
    ["M9", 178.832, 67.000],
    ["M9", 178.832, 71.000],
    ["M9", 178.832, 75.000],
    ["M9", 178.832, 79.000],
    ["M9", 178.832, 83.000],
    ["M9", 168.032, 67.000],
    ["M9", 168.032, 71.000],
    ["M9", 168.032, 75.000],
    ["M9", 168.032, 79.000],
    ["M9", 168.032, 83.000],
    ["M9", 178.832, 117.000],
    ["M9", 178.832, 121.000],
    ["M9", 178.832, 125.000],
    ["M9", 178.832, 129.000],
    ["M9", 178.832, 133.000],
    ["M9", 168.032, 117.000],
    ["M9", 168.032, 121.000],
    ["M9", 168.032, 125.000],
    ["M9", 168.032, 129.000],
    ["M9", 168.032, 133.000],
    ["M9", 178.832, 167.000],
    ["M9", 178.832, 171.000],
    ["M9", 178.832, 175.000],
    ["M9", 178.832, 179.000],
    ["M9", 178.832, 183.000],
    ["M9", 168.032, 167.000],
    ["M9", 168.032, 171.000],
    ["M9", 168.032, 175.000],
    ["M9", 168.032, 179.000],
    ["M9", 168.032, 183.000],
    ["M9", 178.832, 217.000],
    ["M9", 178.832, 221.000],
    ["M9", 178.832, 225.000],
    ["M9", 178.832, 229.000],
    ["M9", 178.832, 233.000],
    ["M9", 168.032, 217.000],
    ["M9", 168.032, 221.000],
    ["M9", 168.032, 225.000],
    ["M9", 168.032, 229.000],
    ["M9", 168.032, 233.000],
    ["M9", 178.832, 267.000],
    ["M9", 178.832, 271.000],
    ["M9", 178.832, 275.000],
    ["M9", 178.832, 279.000],
    ["M9", 178.832, 283.000],
    ["M9", 168.032, 267.000],
    ["M9", 168.032, 271.000],
    ["M9", 168.032, 275.000],
    ["M9", 168.032, 279.000],
    ["M9", 168.032, 283.000],
    ["M9", 178.832, 317.000],
    ["M9", 178.832, 321.000],
    ["M9", 178.832, 325.000],
    ["M9", 178.832, 329.000],
    ["M9", 178.832, 333.000],
    ["M9", 168.032, 317.000],
    ["M9", 168.032, 321.000],
    ["M9", 168.032, 325.000],
    ["M9", 168.032, 329.000],
    ["M9", 168.032, 333.000],
    ["M9", 232.832, 17.000],
    ["M9", 232.832, 21.000],
    ["M9", 232.832, 25.000],
    ["M9", 232.832, 29.000],
    ["M9", 232.832, 33.000],
    ["M9", 222.032, 17.000],
    ["M9", 222.032, 21.000],
    ["M9", 222.032, 25.000],
    ["M9", 222.032, 29.000],
    ["M9", 222.032, 33.000],
    ["M9", 232.832, 67.000],
    ["M9", 232.832, 71.000],
    ["M9", 232.832, 75.000],
    ["M9", 232.832, 79.000],
    ["M9", 232.832, 83.000],
    ["M9", 222.032, 67.000],
    ["M9", 222.032, 71.000],
    ["M9", 222.032, 75.000],
    ["M9", 222.032, 79.000],
    ["M9", 222.032, 83.000],
    ["M9", 232.832, 117.000],
    ["M9", 232.832, 121.000],
    ["M9", 232.832, 125.000],
    ["M9", 232.832, 129.000],
    ["M9", 232.832, 133.000],
    ["M9", 222.032, 117.000],
    ["M9", 222.032, 121.000],
    ["M9", 222.032, 125.000],
    ["M9", 222.032, 129.000],
    ["M9", 222.032, 133.000],
    ["M9", 232.832, 167.000],
    ["M9", 232.832, 171.000],
    ["M9", 232.832, 175.000],
    ["M9", 232.832, 179.000],
    ["M9", 232.832, 183.000],
    ["M9", 222.032, 167.000],
    ["M9", 222.032, 171.000],
    ["M9", 222.032, 175.000],
    ["M9", 222.032, 179.000],
    ["M9", 222.032, 183.000],
    ["M9", 232.832, 217.000],
    ["M9", 232.832, 221.000],
    ["M9", 232.832, 225.000],
    ["M9", 232.832, 229.000],
    ["M9", 232.832, 233.000],
    ["M9", 222.032, 217.000],
    ["M9", 222.032, 221.000],
    ["M9", 222.032, 225.000],
    ["M9", 222.032, 229.000],
    ["M9", 222.032, 233.000],
    ["M9", 232.832, 267.000],
    ["M9", 232.832, 271.000],
    ["M9", 232.832, 275.000],
    ["M9", 232.832, 279.000],
    ["M9", 232.832, 283.000],
    ["M9", 222.032, 267.000],
    ["M9", 222.032, 271.000],
    ["M9", 222.032, 275.000],
    ["M9", 222.032, 279.000],
    ["M9", 222.032, 283.000],
    ["M9", 232.832, 317.000],
    ["M9", 232.832, 321.000],
    ["M9", 232.832, 325.000],
    ["M9", 232.832, 329.000],
    ["M9", 232.832, 333.000],
    ["M9", 222.032, 317.000],
    ["M9", 222.032, 321.000],
    ["M9", 222.032, 325.000],
    ["M9", 222.032, 329.000],
    ["M9", 222.032, 333.000],
    ["M9", 276.032, 17.000],
    ["M9", 276.032, 21.000],
    ["M9", 276.032, 25.000],
    ["M9", 276.032, 29.000],
    ["M9", 276.032, 33.000],
    ["M9", 276.032, 67.000],
    ["M9", 276.032, 71.000],
    ["M9", 276.032, 75.000],
    ["M9", 276.032, 79.000],
    ["M9", 276.032, 83.000],
    ["M9", 276.032, 117.000],
    ["M9", 276.032, 121.000],
    ["M9", 276.032, 125.000],
    ["M9", 276.032, 129.000],
    ["M9", 276.032, 133.000],
    ["M9", 276.032, 167.000],
    ["M9", 276.032, 171.000],
    ["M9", 276.032, 175.000],
    ["M9", 276.032, 179.000],
    ["M9", 276.032, 183.000],
    ["M9", 276.032, 217.000],
    ["M9", 276.032, 221.000],
    ["M9", 276.032, 225.000],
    ["M9", 276.032, 229.000],
    ["M9", 276.032, 233.000],
    ["M9", 276.032, 267.000],
    ["M9", 276.032, 271.000],
    ["M9", 276.032, 275.000],
    ["M9", 276.032, 279.000],
    ["M9", 276.032, 283.000],
    ["M9", 276.032, 317.000],
    ["M9", 276.032, 321.000],
    ["M9", 276.032, 325.000],
    ["M9", 276.032, 329.000],
    ["M9", 276.032, 333.000],
]
sources.VSS = [
    ["M9", 56.432, 42.000],
    ["M9", 56.432, 46.000],
    ["M9", 56.432, 50.000],
    ["M9", 56.432, 54.000],
    ["M9", 56.432, 58.000],
    ["M9", 45.632, 42.000],
    ["M9", 45.632, 46.000],
    ["M9", 45.632, 50.000],
    ["M9", 45.632, 54.000],
    ["M9", 45.632, 58.000],
    ["M9", 56.432, 92.000],
    ["M9", 56.432, 96.000],
    ["M9", 56.432, 100.000],
    ["M9", 56.432, 104.000],
    ["M9", 56.432, 108.000],
    ["M9", 45.632, 92.000],
    ["M9", 45.632, 96.000],
    ["M9", 45.632, 100.000],
    ["M9", 45.632, 104.000],
    ["M9", 45.632, 108.000],
    ["M9", 56.432, 142.000],
    ["M9", 56.432, 146.000],
    ["M9", 56.432, 150.000],
    ["M9", 56.432, 154.000],
    ["M9", 56.432, 158.000],
    ["M9", 45.632, 142.000],
    ["M9", 45.632, 146.000],
    ["M9", 45.632, 150.000],
    ["M9", 45.632, 154.000],
    ["M9", 45.632, 158.000],
    ["M9", 56.432, 192.000],
    ["M9", 56.432, 196.000],
    ["M9", 56.432, 200.000],
    ["M9", 56.432, 204.000],
    ["M9", 56.432, 208.000],
    ["M9", 45.632, 192.000],
    ["M9", 45.632, 196.000],
    ["M9", 45.632, 200.000],
    ["M9", 45.632, 204.000],
    ["M9", 45.632, 208.000],
    ["M9", 56.432, 242.000],
    ["M9", 56.432, 246.000],
    ["M9", 56.432, 250.000],
    ["M9", 56.432, 254.000],
    ["M9", 56.432, 258.000],
    ["M9", 45.632, 242.000],
    ["M9", 45.632, 246.000],
    ["M9", 45.632, 250.000],
    ["M9", 45.632, 254.000],
    ["M9", 45.632, 258.000],
    ["M9", 56.432, 292.000],
    ["M9", 56.432, 296.000],
    ["M9", 56.432, 300.000],
    ["M9", 56.432, 304.000],
    ["M9", 56.432, 308.000],
    ["M9", 45.632, 292.000],
    ["M9", 45.632, 296.000],
    ["M9", 45.632, 300.000],
    ["M9", 45.632, 304.000],
    ["M9", 45.632, 308.000],
    ["M9", 99.632, 42.000],
    ["M9", 99.632, 46.000],
    ["M9", 99.632, 50.000],
    ["M9", 99.632, 54.000],
    ["M9", 99.632, 58.000],
    ["M9", 99.632, 92.000],
    ["M9", 99.632, 96.000],
    ["M9", 99.632, 100.000],
    ["M9", 99.632, 104.000],
    ["M9", 99.632, 108.000],
    ["M9", 99.632, 142.000],
    ["M9", 99.632, 146.000],
    ["M9", 99.632, 150.000],
    ["M9", 99.632, 154.000],
    ["M9", 99.632, 158.000],
    ["M9", 99.632, 192.000],
    ["M9", 99.632, 196.000],
    ["M9", 99.632, 200.000],
    ["M9", 99.632, 204.000],
    ["M9", 99.632, 208.000],
    ["M9", 99.632, 242.000],
    ["M9", 99.632, 246.000],
    ["M9", 99.632, 250.000],
    ["M9", 99.632, 254.000],
    ["M9", 99.632, 258.000],
    ["M9", 99.632, 292.000],
    ["M9", 99.632, 296.000],
    ["M9", 99.632, 300.000],
    ["M9", 99.632, 304.000],
    ["M9", 99.632, 308.000],
    ["M9", 153.632, 42.000],
    ["M9", 153.632, 46.000],
    ["M9", 153.632, 50.000],
    ["M9", 153.632, 54.000],
    ["M9", 153.632, 58.000],
    ["M9", 142.832, 42.000],
    ["M9", 142.832, 46.000],
    ["M9", 142.832, 50.000],
    ["M9", 142.832, 54.000],
    ["M9", 142.832, 58.000],
    ["M9", 153.632, 92.000],
    ["M9", 153.632, 96.000],
    ["M9", 153.632, 100.000],
    ["M9", 153.632, 104.000],
    ["M9", 153.632, 108.000],
    ["M9", 142.832, 92.000],
    ["M9", 142.832, 96.000],
    ["M9", 142.832, 100.000],
    ["M9", 142.832, 104.000],
    ["M9", 142.832, 108.000],
    ["M9", 153.632, 142.000],
    ["M9", 153.632, 146.000],
    ["M9", 153.632, 150.000],
    ["M9", 153.632, 154.000],
    ["M9", 153.632, 158.000],
    ["M9", 142.832, 142.000],
    ["M9", 142.832, 146.000],
    ["M9", 142.832, 150.000],
    ["M9", 142.832, 154.000],
    ["M9", 142.832, 158.000],
    ["M9", 153.632, 192.000],
    ["M9", 153.632, 196.000],
    ["M9", 153.632, 200.000],
    ["M9", 153.632, 204.000],
    ["M9", 153.632, 208.000],
    ["M9", 142.832, 192.000],
    ["M9", 142.832, 196.000],
    ["M9", 142.832, 200.000],
    ["M9", 142.832, 204.000],
    ["M9", 142.832, 208.000],
    ["M9", 153.632, 242.000],
    ["M9", 153.632, 246.000],
    ["M9", 153.632, 250.000],
    ["M9", 153.632, 254.000],
    ["M9", 153.632, 258.000],
    ["M9", 142.832, 242.000],
    ["M9", 142.832, 246.000],
    ["M9", 142.832, 250.000],
    ["M9", 142.832, 254.000],
    ["M9", 142.832, 258.000],
    ["M9", 153.632, 292.000],
    ["M9", 153.632, 296.000],
    ["M9", 153.632, 300.000],
    ["M9", 153.632, 304.000],
    ["M9", 153.632, 308.000],
    ["M9", 142.832, 292.000],
    ["M9", 142.832, 296.000],
    ["M9", 142.832, 300.000],
    ["M9", 142.832, 304.000],
    ["M9", 142.832, 308.000],
    ["M9", 207.632, 42.000],
    ["M9", 207.632, 46.000],
    ["M9", 207.632, 50.000],
    ["M9", 207.632, 54.000],
    ["M9", 207.632, 58.000],
    ["M9", 196.832, 42.000],
    ["M9", 196.832, 46.000],
    ["M9", 196.832, 50.000],
    ["M9", 196.832, 54.000],
    ["M9", 196.832, 58.000],
    ["M9", 207.632, 92.000],
    ["M9", 207.632, 96.000],
    ["M9", 207.632, 100.000],
    ["M9", 207.632, 104.000],
    ["M9", 207.632, 108.000],
    ["M9", 196.832, 92.000],
    ["M9", 196.832, 96.000],
    ["M9", 196.832, 100.000],
    ["M9", 196.832, 104.000],
    ["M9", 196.832, 108.000],
    ["M9", 207.632, 142.000],
    ["M9", 207.632, 146.000],
    ["M9", 207.632, 150.000],
    ["M9", 207.632, 154.000],
    ["M9", 207.632, 158.000],
    ["M9", 196.832, 142.000],
    ["M9", 196.832, 146.000],
    ["M9", 196.832, 150.000],
    ["M9", 196.832, 154.000],
    ["M9", 196.832, 158.000],
    ["M9", 207.632, 192.000],
    ["M9", 207.632, 196.000],
    ["M9", 207.632, 200.000],
    ["M9", 207.632, 204.000],
    ["M9", 207.632, 208.000],
    ["M9", 196.832, 192.000],
    ["M9", 196.832, 196.000],
    ["M9", 196.832, 200.000],
    ["M9", 196.832, 204.000],
    ["M9", 196.832, 208.000],
    ["M9", 207.632, 242.000],
    ["M9", 207.632, 246.000],
    ["M9", 207.632, 250.000],
    ["M9", 207.632, 254.000],
    ["M9", 207.632, 258.000],
    ["M9", 196.832, 242.000],
    ["M9", 196.832, 246.000],
    ["M9", 196.832, 250.000],
    ["M9", 196.832, 254.000],
    ["M9", 196.832, 258.000],
    ["M9", 207.632, 292.000],
    ["M9", 207.632, 296.000],
    ["M9", 207.632, 300.000],
    ["M9", 207.632, 304.000],
    ["M9", 207.632, 308.000],
    ["M9", 196.832, 292.000],
    ["M9", 196.832, 296.000],
    ["M9", 196.832, 300.000],
    ["M9", 196.832, 304.000],
    ["M9", 196.832, 308.000],
    ["M9", 250.832, 42.000],
    ["M9", 250.832, 46.000],
    ["M9", 250.832, 50.000],
    ["M9", 250.832, 54.000],
    ["M9", 250.832, 58.000],
    ["M9", 250.832, 92.000],
    ["M9", 250.832, 96.000],
    ["M9", 250.832, 100.000],
    ["M9", 250.832, 104.000],
    ["M9", 250.832, 108.000],
    ["M9", 250.832, 142.000],
    ["M9", 250.832, 146.000],
    ["M9", 250.832, 150.000],
    ["M9", 250.832, 154.000],
    ["M9", 250.832, 158.000],
    ["M9", 250.832, 192.000],
    ["M9", 250.832, 196.000],
    ["M9", 250.832, 200.000],
    ["M9", 250.832, 204.000],
    ["M9", 250.832, 208.000],
    ["M9", 250.832, 242.000],
    ["M9", 250.832, 246.000],
    ["M9", 250.832, 250.000],
    ["M9", 250.832, 254.000],
    ["M9", 250.832, 258.000],
    ["M9", 250.832, 292.000],
    ["M9", 250.832, 296.000],
    ["M9", 250.832, 300.000],
    ["M9", 250.832, 304.000],
    ["M9", 250.832, 308.000],
]
