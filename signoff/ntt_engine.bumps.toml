# Written by scripts/bump_map.py from build/engine/6_final.def, VDD bump at (25, 25) um, M9 straps under 16 um squares
[power]
sources.VDD = [["M9", 31.700, 17.800], ["M9", 31.700, 19.400], ["M9", 31.700, 21.000], ["M9", 31.700, 22.600], ["M9", 31.700, 24.200], ["M9", 31.700, 25.800], ["M9", 31.700, 27.400], ["M9", 31.700, 29.000], ["M9", 31.700, 30.600], ["M9", 31.700, 32.200], ["M9", 26.300, 17.800], ["M9", 26.300, 19.400], ["M9", 26.300, 21.000], ["M9", 26.300, 22.600], ["M9", 26.300, 24.200], ["M9", 26.300, 25.800], ["M9", 26.300, 27.400], ["M9", 26.300, 29.000], ["M9", 26.300, 30.600], ["M9", 26.300, 32.200], ["M9", 20.900, 17.800], ["M9", 20.900, 19.400], ["M9", 20.900, 21.000], ["M9", 20.900, 22.600], ["M9", 20.900, 24.200], ["M9", 20.900, 25.800], ["M9", 20.900, 27.400], ["M9", 20.900, 29.000], ["M9", 20.900, 30.600], ["M9", 20.900, 32.200], ["M9", 31.700, 117.800], ["M9", 31.700, 119.400], ["M9", 31.700, 121.000], ["M9", 31.700, 122.600], ["M9", 31.700, 124.200], ["M9", 31.700, 125.800], ["M9", 31.700, 127.400], ["M9", 31.700, 129.000], ["M9", 31.700, 130.600], ["M9", 26.300, 117.800], ["M9", 26.300, 119.400], ["M9", 26.300, 121.000], ["M9", 26.300, 122.600], ["M9", 26.300, 124.200], ["M9", 26.300, 125.800], ["M9", 26.300, 127.400], ["M9", 26.300, 129.000], ["M9", 26.300, 130.600], ["M9", 20.900, 117.800], ["M9", 20.900, 119.400], ["M9", 20.900, 121.000], ["M9", 20.900, 122.600], ["M9", 20.900, 124.200], ["M9", 20.900, 125.800], ["M9", 20.900, 127.400], ["M9", 20.900, 129.000], ["M9", 20.900, 130.600], ["M9", 31.700, 217.800], ["M9", 31.700, 219.400], ["M9", 31.700, 221.000], ["M9", 31.700, 222.600], ["M9", 31.700, 224.200], ["M9", 31.700, 225.800], ["M9", 31.700, 227.400], ["M9", 31.700, 229.000], ["M9", 31.700, 230.600], ["M9", 26.300, 217.800], ["M9", 26.300, 219.400], ["M9", 26.300, 221.000], ["M9", 26.300, 222.600], ["M9", 26.300, 224.200], ["M9", 26.300, 225.800], ["M9", 26.300, 227.400], ["M9", 26.300, 229.000], ["M9", 26.300, 230.600], ["M9", 20.900, 217.800], ["M9", 20.900, 219.400], ["M9", 20.900, 221.000], ["M9", 20.900, 222.600], ["M9", 20.900, 224.200], ["M9", 20.900, 225.800], ["M9", 20.900, 227.400], ["M9", 20.900, 229.000], ["M9", 20.900, 230.600], ["M9", 31.700, 317.800], ["M9", 31.700, 319.400], ["M9", 31.700, 321.000], ["M9", 31.700, 322.600], ["M9", 31.700, 324.200], ["M9", 31.700, 325.800], ["M9", 31.700, 327.400], ["M9", 31.700, 329.000], ["M9", 31.700, 330.600], ["M9", 26.300, 317.800], ["M9", 26.300, 319.400], ["M9", 26.300, 321.000], ["M9", 26.300, 322.600], ["M9", 26.300, 324.200], ["M9", 26.300, 325.800], ["M9", 26.300, 327.400], ["M9", 26.300, 329.000], ["M9", 26.300, 330.600], ["M9", 20.900, 317.800], ["M9", 20.900, 319.400], ["M9", 20.900, 321.000], ["M9", 20.900, 322.600], ["M9", 20.900, 324.200], ["M9", 20.900, 325.800], ["M9", 20.900, 327.400], ["M9", 20.900, 329.000], ["M9", 20.900, 330.600], ["M9", 80.300, 67.800], ["M9", 80.300, 69.400], ["M9", 80.300, 71.000], ["M9", 80.300, 72.600], ["M9", 80.300, 74.200], ["M9", 80.300, 75.800], ["M9", 80.300, 77.400], ["M9", 80.300, 79.000], ["M9", 80.300, 80.600], ["M9", 80.300, 82.200], ["M9", 74.900, 67.800], ["M9", 74.900, 69.400], ["M9", 74.900, 71.000], ["M9", 74.900, 72.600], ["M9", 74.900, 74.200], ["M9", 74.900, 75.800], ["M9", 74.900, 77.400], ["M9", 74.900, 79.000], ["M9", 74.900, 80.600], ["M9", 74.900, 82.200], ["M9", 69.500, 67.800], ["M9", 69.500, 69.400], ["M9", 69.500, 71.000], ["M9", 69.500, 72.600], ["M9", 69.500, 74.200], ["M9", 69.500, 75.800], ["M9", 69.500, 77.400], ["M9", 69.500, 79.000], ["M9", 69.500, 80.600], ["M9", 69.500, 82.200], ["M9", 80.300, 167.800], ["M9", 80.300, 169.400], ["M9", 80.300, 171.000], ["M9", 80.300, 172.600], ["M9", 80.300, 174.200], ["M9", 80.300, 175.800], ["M9", 80.300, 177.400], ["M9", 80.300, 179.000], ["M9", 80.300, 180.600], ["M9", 74.900, 167.800], ["M9", 74.900, 169.400], ["M9", 74.900, 171.000], ["M9", 74.900, 172.600], ["M9", 74.900, 174.200], ["M9", 74.900, 175.800], ["M9", 74.900, 177.400], ["M9", 74.900, 179.000], ["M9", 74.900, 180.600], ["M9", 69.500, 167.800], ["M9", 69.500, 169.400], ["M9", 69.500, 171.000], ["M9", 69.500, 172.600], ["M9", 69.500, 174.200], ["M9", 69.500, 175.800], ["M9", 69.500, 177.400], ["M9", 69.500, 179.000], ["M9", 69.500, 180.600], ["M9", 80.300, 267.800], ["M9", 80.300, 269.400], ["M9", 80.300, 271.000], ["M9", 80.300, 272.600], ["M9", 80.300, 274.200], ["M9", 80.300, 275.800], ["M9", 80.300, 277.400], ["M9", 80.300, 279.000], ["M9", 80.300, 280.600], ["M9", 74.900, 267.800], ["M9", 74.900, 269.400], ["M9", 74.900, 271.000], ["M9", 74.900, 272.600], ["M9", 74.900, 274.200], ["M9", 74.900, 275.800], ["M9", 74.900, 277.400], ["M9", 74.900, 279.000], ["M9", 74.900, 280.600], ["M9", 69.500, 267.800], ["M9", 69.500, 269.400], ["M9", 69.500, 271.000], ["M9", 69.500, 272.600], ["M9", 69.500, 274.200], ["M9", 69.500, 275.800], ["M9", 69.500, 277.400], ["M9", 69.500, 279.000], ["M9", 69.500, 280.600], ["M9", 128.900, 17.800], ["M9", 128.900, 19.400], ["M9", 128.900, 21.000], ["M9", 128.900, 22.600], ["M9", 128.900, 24.200], ["M9", 128.900, 25.800], ["M9", 128.900, 27.400], ["M9", 128.900, 29.000], ["M9", 128.900, 30.600], ["M9", 128.900, 32.200], ["M9", 123.500, 17.800], ["M9", 123.500, 19.400], ["M9", 123.500, 21.000], ["M9", 123.500, 22.600], ["M9", 123.500, 24.200], ["M9", 123.500, 25.800], ["M9", 123.500, 27.400], ["M9", 123.500, 29.000], ["M9", 123.500, 30.600], ["M9", 123.500, 32.200], ["M9", 118.100, 17.800], ["M9", 118.100, 19.400], ["M9", 118.100, 21.000], ["M9", 118.100, 22.600], ["M9", 118.100, 24.200], ["M9", 118.100, 25.800], ["M9", 118.100, 27.400], ["M9", 118.100, 29.000], ["M9", 118.100, 30.600], ["M9", 118.100, 32.200], ["M9", 128.900, 117.800], ["M9", 128.900, 119.400], ["M9", 128.900, 121.000], ["M9", 128.900, 122.600], ["M9", 128.900, 124.200], ["M9", 128.900, 125.800], ["M9", 128.900, 127.400], ["M9", 128.900, 129.000], ["M9", 128.900, 130.600], ["M9", 123.500, 117.800], ["M9", 123.500, 119.400], ["M9", 123.500, 121.000], ["M9", 123.500, 122.600], ["M9", 123.500, 124.200], ["M9", 123.500, 125.800], ["M9", 123.500, 127.400], ["M9", 123.500, 129.000], ["M9", 123.500, 130.600], ["M9", 118.100, 117.800], ["M9", 118.100, 119.400], ["M9", 118.100, 121.000], ["M9", 118.100, 122.600], ["M9", 118.100, 124.200], ["M9", 118.100, 125.800], ["M9", 118.100, 127.400], ["M9", 118.100, 129.000], ["M9", 118.100, 130.600], ["M9", 128.900, 217.800], ["M9", 128.900, 219.400], ["M9", 128.900, 221.000], ["M9", 128.900, 222.600], ["M9", 128.900, 224.200], ["M9", 128.900, 225.800], ["M9", 128.900, 227.400], ["M9", 128.900, 229.000], ["M9", 128.900, 230.600], ["M9", 123.500, 217.800], ["M9", 123.500, 219.400], ["M9", 123.500, 221.000], ["M9", 123.500, 222.600], ["M9", 123.500, 224.200], ["M9", 123.500, 225.800], ["M9", 123.500, 227.400], ["M9", 123.500, 229.000], ["M9", 123.500, 230.600], ["M9", 118.100, 217.800], ["M9", 118.100, 219.400], ["M9", 118.100, 221.000], ["M9", 118.100, 222.600], ["M9", 118.100, 224.200], ["M9", 118.100, 225.800], ["M9", 118.100, 227.400], ["M9", 118.100, 229.000], ["M9", 118.100, 230.600], ["M9", 128.900, 317.800], ["M9", 128.900, 319.400], ["M9", 128.900, 321.000], ["M9", 128.900, 322.600], ["M9", 128.900, 324.200], ["M9", 128.900, 325.800], ["M9", 128.900, 327.400], ["M9", 128.900, 329.000], ["M9", 128.900, 330.600], ["M9", 123.500, 317.800], ["M9", 123.500, 319.400], ["M9", 123.500, 321.000], ["M9", 123.500, 322.600], ["M9", 123.500, 324.200], ["M9", 123.500, 325.800], ["M9", 123.500, 327.400], ["M9", 123.500, 329.000], ["M9", 123.500, 330.600], ["M9", 118.100, 317.800], ["M9", 118.100, 319.400], ["M9", 118.100, 321.000], ["M9", 118.100, 322.600], ["M9", 118.100, 324.200], ["M9", 118.100, 325.800], ["M9", 118.100, 327.400], ["M9", 118.100, 329.000], ["M9", 118.100, 330.600], ["M9", 182.900, 67.800], ["M9", 182.900, 69.400], ["M9", 182.900, 71.000], ["M9", 182.900, 72.600], ["M9", 182.900, 74.200], ["M9", 182.900, 75.800], ["M9", 182.900, 77.400], ["M9", 182.900, 79.000], ["M9", 182.900, 80.600], ["M9", 182.900, 82.200], ["M9", 177.500, 67.800], ["M9", 177.500, 69.400], ["M9", 177.500, 71.000], ["M9", 177.500, 72.600], ["M9", 177.500, 74.200], ["M9", 177.500, 75.800], ["M9", 177.500, 77.400], ["M9", 177.500, 79.000], ["M9", 177.500, 80.600], ["M9", 177.500, 82.200], ["M9", 172.100, 67.800], ["M9", 172.100, 69.400], ["M9", 172.100, 71.000], ["M9", 172.100, 72.600], ["M9", 172.100, 74.200], ["M9", 172.100, 75.800], ["M9", 172.100, 77.400], ["M9", 172.100, 79.000], ["M9", 172.100, 80.600], ["M9", 172.100, 82.200], ["M9", 182.900, 167.800], ["M9", 182.900, 169.400], ["M9", 182.900, 171.000], ["M9", 182.900, 172.600], ["M9", 182.900, 174.200], ["M9", 182.900, 175.800], ["M9", 182.900, 177.400], ["M9", 182.900, 179.000], ["M9", 182.900, 180.600], ["M9", 177.500, 167.800], ["M9", 177.500, 169.400], ["M9", 177.500, 171.000], ["M9", 177.500, 172.600], ["M9", 177.500, 174.200], ["M9", 177.500, 175.800], ["M9", 177.500, 177.400], ["M9", 177.500, 179.000], ["M9", 177.500, 180.600], ["M9", 172.100, 167.800], ["M9", 172.100, 169.400], ["M9", 172.100, 171.000], ["M9", 172.100, 172.600], ["M9", 172.100, 174.200], ["M9", 172.100, 175.800], ["M9", 172.100, 177.400], ["M9", 172.100, 179.000], ["M9", 172.100, 180.600], ["M9", 182.900, 267.800], ["M9", 182.900, 269.400], ["M9", 182.900, 271.000], ["M9", 182.900, 272.600], ["M9", 182.900, 274.200], ["M9", 182.900, 275.800], ["M9", 182.900, 277.400], ["M9", 182.900, 279.000], ["M9", 182.900, 280.600], ["M9", 177.500, 267.800], ["M9", 177.500, 269.400], ["M9", 177.500, 271.000], ["M9", 177.500, 272.600], ["M9", 177.500, 274.200], ["M9", 177.500, 275.800], ["M9", 177.500, 277.400], ["M9", 177.500, 279.000], ["M9", 177.500, 280.600], ["M9", 172.100, 267.800], ["M9", 172.100, 269.400], ["M9", 172.100, 271.000], ["M9", 172.100, 272.600], ["M9", 172.100, 274.200], ["M9", 172.100, 275.800], ["M9", 172.100, 277.400], ["M9", 172.100, 279.000], ["M9", 172.100, 280.600], ["M9", 231.500, 17.800], ["M9", 231.500, 19.400], ["M9", 231.500, 21.000], ["M9", 231.500, 22.600], ["M9", 231.500, 24.200], ["M9", 231.500, 25.800], ["M9", 231.500, 27.400], ["M9", 231.500, 29.000], ["M9", 231.500, 30.600], ["M9", 231.500, 32.200], ["M9", 226.100, 17.800], ["M9", 226.100, 19.400], ["M9", 226.100, 21.000], ["M9", 226.100, 22.600], ["M9", 226.100, 24.200], ["M9", 226.100, 25.800], ["M9", 226.100, 27.400], ["M9", 226.100, 29.000], ["M9", 226.100, 30.600], ["M9", 226.100, 32.200], ["M9", 220.700, 17.800], ["M9", 220.700, 19.400], ["M9", 220.700, 21.000], ["M9", 220.700, 22.600], ["M9", 220.700, 24.200], ["M9", 220.700, 25.800], ["M9", 220.700, 27.400], ["M9", 220.700, 29.000], ["M9", 220.700, 30.600], ["M9", 220.700, 32.200], ["M9", 231.500, 117.800], ["M9", 231.500, 119.400], ["M9", 231.500, 121.000], ["M9", 231.500, 122.600], ["M9", 231.500, 124.200], ["M9", 231.500, 125.800], ["M9", 231.500, 127.400], ["M9", 231.500, 129.000], ["M9", 231.500, 130.600], ["M9", 226.100, 117.800], ["M9", 226.100, 119.400], ["M9", 226.100, 121.000], ["M9", 226.100, 122.600], ["M9", 226.100, 124.200], ["M9", 226.100, 125.800], ["M9", 226.100, 127.400], ["M9", 226.100, 129.000], ["M9", 226.100, 130.600], ["M9", 220.700, 117.800], ["M9", 220.700, 119.400], ["M9", 220.700, 121.000], ["M9", 220.700, 122.600], ["M9", 220.700, 124.200], ["M9", 220.700, 125.800], ["M9", 220.700, 127.400], ["M9", 220.700, 129.000], ["M9", 220.700, 130.600], ["M9", 231.500, 217.800], ["M9", 231.500, 219.400], ["M9", 231.500, 221.000], ["M9", 231.500, 222.600], ["M9", 231.500, 224.200], ["M9", 231.500, 225.800], ["M9", 231.500, 227.400], ["M9", 231.500, 229.000], ["M9", 231.500, 230.600], ["M9", 226.100, 217.800], ["M9", 226.100, 219.400], ["M9", 226.100, 221.000], ["M9", 226.100, 222.600], ["M9", 226.100, 224.200], ["M9", 226.100, 225.800], ["M9", 226.100, 227.400], ["M9", 226.100, 229.000], ["M9", 226.100, 230.600], ["M9", 220.700, 217.800], ["M9", 220.700, 219.400], ["M9", 220.700, 221.000], ["M9", 220.700, 222.600], ["M9", 220.700, 224.200], ["M9", 220.700, 225.800], ["M9", 220.700, 227.400], ["M9", 220.700, 229.000], ["M9", 220.700, 230.600], ["M9", 231.500, 317.800], ["M9", 231.500, 319.400], ["M9", 231.500, 321.000], ["M9", 231.500, 322.600], ["M9", 231.500, 324.200], ["M9", 231.500, 325.800], ["M9", 231.500, 327.400], ["M9", 231.500, 329.000], ["M9", 231.500, 330.600], ["M9", 226.100, 317.800], ["M9", 226.100, 319.400], ["M9", 226.100, 321.000], ["M9", 226.100, 322.600], ["M9", 226.100, 324.200], ["M9", 226.100, 325.800], ["M9", 226.100, 327.400], ["M9", 226.100, 329.000], ["M9", 226.100, 330.600], ["M9", 220.700, 317.800], ["M9", 220.700, 319.400], ["M9", 220.700, 321.000], ["M9", 220.700, 322.600], ["M9", 220.700, 324.200], ["M9", 220.700, 325.800], ["M9", 220.700, 327.400], ["M9", 220.700, 329.000], ["M9", 220.700, 330.600], ["M9", 280.100, 67.800], ["M9", 280.100, 69.400], ["M9", 280.100, 71.000], ["M9", 280.100, 72.600], ["M9", 280.100, 74.200], ["M9", 280.100, 75.800], ["M9", 280.100, 77.400], ["M9", 280.100, 79.000], ["M9", 280.100, 80.600], ["M9", 280.100, 82.200], ["M9", 274.700, 67.800], ["M9", 274.700, 69.400], ["M9", 274.700, 71.000], ["M9", 274.700, 72.600], ["M9", 274.700, 74.200], ["M9", 274.700, 75.800], ["M9", 274.700, 77.400], ["M9", 274.700, 79.000], ["M9", 274.700, 80.600], ["M9", 274.700, 82.200], ["M9", 269.300, 67.800], ["M9", 269.300, 69.400], ["M9", 269.300, 71.000], ["M9", 269.300, 72.600], ["M9", 269.300, 74.200], ["M9", 269.300, 75.800], ["M9", 269.300, 77.400], ["M9", 269.300, 79.000], ["M9", 269.300, 80.600], ["M9", 269.300, 82.200], ["M9", 280.100, 167.800], ["M9", 280.100, 169.400], ["M9", 280.100, 171.000], ["M9", 280.100, 172.600], ["M9", 280.100, 174.200], ["M9", 280.100, 175.800], ["M9", 280.100, 177.400], ["M9", 280.100, 179.000], ["M9", 280.100, 180.600], ["M9", 274.700, 167.800], ["M9", 274.700, 169.400], ["M9", 274.700, 171.000], ["M9", 274.700, 172.600], ["M9", 274.700, 174.200], ["M9", 274.700, 175.800], ["M9", 274.700, 177.400], ["M9", 274.700, 179.000], ["M9", 274.700, 180.600], ["M9", 269.300, 167.800], ["M9", 269.300, 169.400], ["M9", 269.300, 171.000], ["M9", 269.300, 172.600], ["M9", 269.300, 174.200], ["M9", 269.300, 175.800], ["M9", 269.300, 177.400], ["M9", 269.300, 179.000], ["M9", 269.300, 180.600], ["M9", 280.100, 267.800], ["M9", 280.100, 269.400], ["M9", 280.100, 271.000], ["M9", 280.100, 272.600], ["M9", 280.100, 274.200], ["M9", 280.100, 275.800], ["M9", 280.100, 277.400], ["M9", 280.100, 279.000], ["M9", 280.100, 280.600], ["M9", 274.700, 267.800], ["M9", 274.700, 269.400], ["M9", 274.700, 271.000], ["M9", 274.700, 272.600], ["M9", 274.700, 274.200], ["M9", 274.700, 275.800], ["M9", 274.700, 277.400], ["M9", 274.700, 279.000], ["M9", 274.700, 280.600], ["M9", 269.300, 267.800], ["M9", 269.300, 269.400], ["M9", 269.300, 271.000], ["M9", 269.300, 272.600], ["M9", 269.300, 274.200], ["M9", 269.300, 275.800], ["M9", 269.300, 277.400], ["M9", 269.300, 279.000], ["M9", 269.300, 280.600], ["M9", 328.700, 17.800], ["M9", 328.700, 19.400], ["M9", 328.700, 21.000], ["M9", 328.700, 22.600], ["M9", 328.700, 24.200], ["M9", 328.700, 25.800], ["M9", 328.700, 27.400], ["M9", 328.700, 29.000], ["M9", 328.700, 30.600], ["M9", 328.700, 32.200], ["M9", 323.300, 17.800], ["M9", 323.300, 19.400], ["M9", 323.300, 21.000], ["M9", 323.300, 22.600], ["M9", 323.300, 24.200], ["M9", 323.300, 25.800], ["M9", 323.300, 27.400], ["M9", 323.300, 29.000], ["M9", 323.300, 30.600], ["M9", 323.300, 32.200], ["M9", 317.900, 17.800], ["M9", 317.900, 19.400], ["M9", 317.900, 21.000], ["M9", 317.900, 22.600], ["M9", 317.900, 24.200], ["M9", 317.900, 25.800], ["M9", 317.900, 27.400], ["M9", 317.900, 29.000], ["M9", 317.900, 30.600], ["M9", 317.900, 32.200], ["M9", 328.700, 117.800], ["M9", 328.700, 119.400], ["M9", 328.700, 121.000], ["M9", 328.700, 122.600], ["M9", 328.700, 124.200], ["M9", 328.700, 125.800], ["M9", 328.700, 127.400], ["M9", 328.700, 129.000], ["M9", 328.700, 130.600], ["M9", 323.300, 117.800], ["M9", 323.300, 119.400], ["M9", 323.300, 121.000], ["M9", 323.300, 122.600], ["M9", 323.300, 124.200], ["M9", 323.300, 125.800], ["M9", 323.300, 127.400], ["M9", 323.300, 129.000], ["M9", 323.300, 130.600], ["M9", 317.900, 117.800], ["M9", 317.900, 119.400], ["M9", 317.900, 121.000], ["M9", 317.900, 122.600], ["M9", 317.900, 124.200], ["M9", 317.900, 125.800], ["M9", 317.900, 127.400], ["M9", 317.900, 129.000], ["M9", 317.900, 130.600], ["M9", 328.700, 217.800], ["M9", 328.700, 219.400], ["M9", 328.700, 221.000], ["M9", 328.700, 222.600], ["M9", 328.700, 224.200], ["M9", 328.700, 225.800], ["M9", 328.700, 227.400], ["M9", 328.700, 229.000], ["M9", 328.700, 230.600], ["M9", 323.300, 217.800], ["M9", 323.300, 219.400], ["M9", 323.300, 221.000], ["M9", 323.300, 222.600], ["M9", 323.300, 224.200], ["M9", 323.300, 225.800], ["M9", 323.300, 227.400], ["M9", 323.300, 229.000], ["M9", 323.300, 230.600], ["M9", 317.900, 217.800], ["M9", 317.900, 219.400], ["M9", 317.900, 221.000], ["M9", 317.900, 222.600], ["M9", 317.900, 224.200], ["M9", 317.900, 225.800], ["M9", 317.900, 227.400], ["M9", 317.900, 229.000], ["M9", 317.900, 230.600], ["M9", 328.700, 317.800], ["M9", 328.700, 319.400], ["M9", 328.700, 321.000], ["M9", 328.700, 322.600], ["M9", 328.700, 324.200], ["M9", 328.700, 325.800], ["M9", 328.700, 327.400], ["M9", 328.700, 329.000], ["M9", 328.700, 330.600], ["M9", 323.300, 317.800], ["M9", 323.300, 319.400], ["M9", 323.300, 321.000], ["M9", 323.300, 322.600], ["M9", 323.300, 324.200], ["M9", 323.300, 325.800], ["M9", 323.300, 327.400], ["M9", 323.300, 329.000], ["M9", 323.300, 330.600], ["M9", 317.900, 317.800], ["M9", 317.900, 319.400], ["M9", 317.900, 321.000], ["M9", 317.900, 322.600], ["M9", 317.900, 324.200], ["M9", 317.900, 325.800], ["M9", 317.900, 327.400], ["M9", 317.900, 329.000], ["M9", 317.900, 330.600]]
sources.VSS = [["M9", 29.000, 67.800], ["M9", 29.000, 69.400], ["M9", 29.000, 71.000], ["M9", 29.000, 72.600], ["M9", 29.000, 74.200], ["M9", 29.000, 75.800], ["M9", 29.000, 77.400], ["M9", 29.000, 79.000], ["M9", 29.000, 80.600], ["M9", 29.000, 82.200], ["M9", 23.600, 67.800], ["M9", 23.600, 69.400], ["M9", 23.600, 71.000], ["M9", 23.600, 72.600], ["M9", 23.600, 74.200], ["M9", 23.600, 75.800], ["M9", 23.600, 77.400], ["M9", 23.600, 79.000], ["M9", 23.600, 80.600], ["M9", 23.600, 82.200], ["M9", 18.200, 67.800], ["M9", 18.200, 69.400], ["M9", 18.200, 71.000], ["M9", 18.200, 72.600], ["M9", 18.200, 74.200], ["M9", 18.200, 75.800], ["M9", 18.200, 77.400], ["M9", 18.200, 79.000], ["M9", 18.200, 80.600], ["M9", 18.200, 82.200], ["M9", 29.000, 167.800], ["M9", 29.000, 169.400], ["M9", 29.000, 171.000], ["M9", 29.000, 172.600], ["M9", 29.000, 174.200], ["M9", 29.000, 175.800], ["M9", 29.000, 177.400], ["M9", 29.000, 179.000], ["M9", 29.000, 180.600], ["M9", 23.600, 167.800], ["M9", 23.600, 169.400], ["M9", 23.600, 171.000], ["M9", 23.600, 172.600], ["M9", 23.600, 174.200], ["M9", 23.600, 175.800], ["M9", 23.600, 177.400], ["M9", 23.600, 179.000], ["M9", 23.600, 180.600], ["M9", 18.200, 167.800], ["M9", 18.200, 169.400], ["M9", 18.200, 171.000], ["M9", 18.200, 172.600], ["M9", 18.200, 174.200], ["M9", 18.200, 175.800], ["M9", 18.200, 177.400], ["M9", 18.200, 179.000], ["M9", 18.200, 180.600], ["M9", 29.000, 267.800], ["M9", 29.000, 269.400], ["M9", 29.000, 271.000], ["M9", 29.000, 272.600], ["M9", 29.000, 274.200], ["M9", 29.000, 275.800], ["M9", 29.000, 277.400], ["M9", 29.000, 279.000], ["M9", 29.000, 280.600], ["M9", 23.600, 267.800], ["M9", 23.600, 269.400], ["M9", 23.600, 271.000], ["M9", 23.600, 272.600], ["M9", 23.600, 274.200], ["M9", 23.600, 275.800], ["M9", 23.600, 277.400], ["M9", 23.600, 279.000], ["M9", 23.600, 280.600], ["M9", 18.200, 267.800], ["M9", 18.200, 269.400], ["M9", 18.200, 271.000], ["M9", 18.200, 272.600], ["M9", 18.200, 274.200], ["M9", 18.200, 275.800], ["M9", 18.200, 277.400], ["M9", 18.200, 279.000], ["M9", 18.200, 280.600], ["M9", 83.000, 17.800], ["M9", 83.000, 19.400], ["M9", 83.000, 21.000], ["M9", 83.000, 22.600], ["M9", 83.000, 24.200], ["M9", 83.000, 25.800], ["M9", 83.000, 27.400], ["M9", 83.000, 29.000], ["M9", 83.000, 30.600], ["M9", 83.000, 32.200], ["M9", 77.600, 17.800], ["M9", 77.600, 19.400], ["M9", 77.600, 21.000], ["M9", 77.600, 22.600], ["M9", 77.600, 24.200], ["M9", 77.600, 25.800], ["M9", 77.600, 27.400], ["M9", 77.600, 29.000], ["M9", 77.600, 30.600], ["M9", 77.600, 32.200], ["M9", 72.200, 17.800], ["M9", 72.200, 19.400], ["M9", 72.200, 21.000], ["M9", 72.200, 22.600], ["M9", 72.200, 24.200], ["M9", 72.200, 25.800], ["M9", 72.200, 27.400], ["M9", 72.200, 29.000], ["M9", 72.200, 30.600], ["M9", 72.200, 32.200], ["M9", 83.000, 117.800], ["M9", 83.000, 119.400], ["M9", 83.000, 121.000], ["M9", 83.000, 122.600], ["M9", 83.000, 124.200], ["M9", 83.000, 125.800], ["M9", 83.000, 127.400], ["M9", 83.000, 129.000], ["M9", 83.000, 130.600], ["M9", 77.600, 117.800], ["M9", 77.600, 119.400], ["M9", 77.600, 121.000], ["M9", 77.600, 122.600], ["M9", 77.600, 124.200], ["M9", 77.600, 125.800], ["M9", 77.600, 127.400], ["M9", 77.600, 129.000], ["M9", 77.600, 130.600], ["M9", 72.200, 117.800], ["M9", 72.200, 119.400], ["M9", 72.200, 121.000], ["M9", 72.200, 122.600], ["M9", 72.200, 124.200], ["M9", 72.200, 125.800], ["M9", 72.200, 127.400], ["M9", 72.200, 129.000], ["M9", 72.200, 130.600], ["M9", 83.000, 217.800], ["M9", 83.000, 219.400], ["M9", 83.000, 221.000], ["M9", 83.000, 222.600], ["M9", 83.000, 224.200], ["M9", 83.000, 225.800], ["M9", 83.000, 227.400], ["M9", 83.000, 229.000], ["M9", 83.000, 230.600], ["M9", 77.600, 217.800], ["M9", 77.600, 219.400], ["M9", 77.600, 221.000], ["M9", 77.600, 222.600], ["M9", 77.600, 224.200], ["M9", 77.600, 225.800], ["M9", 77.600, 227.400], ["M9", 77.600, 229.000], ["M9", 77.600, 230.600], ["M9", 72.200, 217.800], ["M9", 72.200, 219.400], ["M9", 72.200, 221.000], ["M9", 72.200, 222.600], ["M9", 72.200, 224.200], ["M9", 72.200, 225.800], ["M9", 72.200, 227.400], ["M9", 72.200, 229.000], ["M9", 72.200, 230.600], ["M9", 83.000, 317.800], ["M9", 83.000, 319.400], ["M9", 83.000, 321.000], ["M9", 83.000, 322.600], ["M9", 83.000, 324.200], ["M9", 83.000, 325.800], ["M9", 83.000, 327.400], ["M9", 83.000, 329.000], ["M9", 83.000, 330.600], ["M9", 77.600, 317.800], ["M9", 77.600, 319.400], ["M9", 77.600, 321.000], ["M9", 77.600, 322.600], ["M9", 77.600, 324.200], ["M9", 77.600, 325.800], ["M9", 77.600, 327.400], ["M9", 77.600, 329.000], ["M9", 77.600, 330.600], ["M9", 72.200, 317.800], ["M9", 72.200, 319.400], ["M9", 72.200, 321.000], ["M9", 72.200, 322.600], ["M9", 72.200, 324.200], ["M9", 72.200, 325.800], ["M9", 72.200, 327.400], ["M9", 72.200, 329.000], ["M9", 72.200, 330.600], ["M9", 131.600, 67.800], ["M9", 131.600, 69.400], ["M9", 131.600, 71.000], ["M9", 131.600, 72.600], ["M9", 131.600, 74.200], ["M9", 131.600, 75.800], ["M9", 131.600, 77.400], ["M9", 131.600, 79.000], ["M9", 131.600, 80.600], ["M9", 131.600, 82.200], ["M9", 126.200, 67.800], ["M9", 126.200, 69.400], ["M9", 126.200, 71.000], ["M9", 126.200, 72.600], ["M9", 126.200, 74.200], ["M9", 126.200, 75.800], ["M9", 126.200, 77.400], ["M9", 126.200, 79.000], ["M9", 126.200, 80.600], ["M9", 126.200, 82.200], ["M9", 120.800, 67.800], ["M9", 120.800, 69.400], ["M9", 120.800, 71.000], ["M9", 120.800, 72.600], ["M9", 120.800, 74.200], ["M9", 120.800, 75.800], ["M9", 120.800, 77.400], ["M9", 120.800, 79.000], ["M9", 120.800, 80.600], ["M9", 120.800, 82.200], ["M9", 131.600, 167.800], ["M9", 131.600, 169.400], ["M9", 131.600, 171.000], ["M9", 131.600, 172.600], ["M9", 131.600, 174.200], ["M9", 131.600, 175.800], ["M9", 131.600, 177.400], ["M9", 131.600, 179.000], ["M9", 131.600, 180.600], ["M9", 126.200, 167.800], ["M9", 126.200, 169.400], ["M9", 126.200, 171.000], ["M9", 126.200, 172.600], ["M9", 126.200, 174.200], ["M9", 126.200, 175.800], ["M9", 126.200, 177.400], ["M9", 126.200, 179.000], ["M9", 126.200, 180.600], ["M9", 120.800, 167.800], ["M9", 120.800, 169.400], ["M9", 120.800, 171.000], ["M9", 120.800, 172.600], ["M9", 120.800, 174.200], ["M9", 120.800, 175.800], ["M9", 120.800, 177.400], ["M9", 120.800, 179.000], ["M9", 120.800, 180.600], ["M9", 131.600, 267.800], ["M9", 131.600, 269.400], ["M9", 131.600, 271.000], ["M9", 131.600, 272.600], ["M9", 131.600, 274.200], ["M9", 131.600, 275.800], ["M9", 131.600, 277.400], ["M9", 131.600, 279.000], ["M9", 131.600, 280.600], ["M9", 126.200, 267.800], ["M9", 126.200, 269.400], ["M9", 126.200, 271.000], ["M9", 126.200, 272.600], ["M9", 126.200, 274.200], ["M9", 126.200, 275.800], ["M9", 126.200, 277.400], ["M9", 126.200, 279.000], ["M9", 126.200, 280.600], ["M9", 120.800, 267.800], ["M9", 120.800, 269.400], ["M9", 120.800, 271.000], ["M9", 120.800, 272.600], ["M9", 120.800, 274.200], ["M9", 120.800, 275.800], ["M9", 120.800, 277.400], ["M9", 120.800, 279.000], ["M9", 120.800, 280.600], ["M9", 180.200, 17.800], ["M9", 180.200, 19.400], ["M9", 180.200, 21.000], ["M9", 180.200, 22.600], ["M9", 180.200, 24.200], ["M9", 180.200, 25.800], ["M9", 180.200, 27.400], ["M9", 180.200, 29.000], ["M9", 180.200, 30.600], ["M9", 180.200, 32.200], ["M9", 174.800, 17.800], ["M9", 174.800, 19.400], ["M9", 174.800, 21.000], ["M9", 174.800, 22.600], ["M9", 174.800, 24.200], ["M9", 174.800, 25.800], ["M9", 174.800, 27.400], ["M9", 174.800, 29.000], ["M9", 174.800, 30.600], ["M9", 174.800, 32.200], ["M9", 169.400, 17.800], ["M9", 169.400, 19.400], ["M9", 169.400, 21.000], ["M9", 169.400, 22.600], ["M9", 169.400, 24.200], ["M9", 169.400, 25.800], ["M9", 169.400, 27.400], ["M9", 169.400, 29.000], ["M9", 169.400, 30.600], ["M9", 169.400, 32.200], ["M9", 180.200, 117.800], ["M9", 180.200, 119.400], ["M9", 180.200, 121.000], ["M9", 180.200, 122.600], ["M9", 180.200, 124.200], ["M9", 180.200, 125.800], ["M9", 180.200, 127.400], ["M9", 180.200, 129.000], ["M9", 180.200, 130.600], ["M9", 174.800, 117.800], ["M9", 174.800, 119.400], ["M9", 174.800, 121.000], ["M9", 174.800, 122.600], ["M9", 174.800, 124.200], ["M9", 174.800, 125.800], ["M9", 174.800, 127.400], ["M9", 174.800, 129.000], ["M9", 174.800, 130.600], ["M9", 169.400, 117.800], ["M9", 169.400, 119.400], ["M9", 169.400, 121.000], ["M9", 169.400, 122.600], ["M9", 169.400, 124.200], ["M9", 169.400, 125.800], ["M9", 169.400, 127.400], ["M9", 169.400, 129.000], ["M9", 169.400, 130.600], ["M9", 180.200, 217.800], ["M9", 180.200, 219.400], ["M9", 180.200, 221.000], ["M9", 180.200, 222.600], ["M9", 180.200, 224.200], ["M9", 180.200, 225.800], ["M9", 180.200, 227.400], ["M9", 180.200, 229.000], ["M9", 180.200, 230.600], ["M9", 174.800, 217.800], ["M9", 174.800, 219.400], ["M9", 174.800, 221.000], ["M9", 174.800, 222.600], ["M9", 174.800, 224.200], ["M9", 174.800, 225.800], ["M9", 174.800, 227.400], ["M9", 174.800, 229.000], ["M9", 174.800, 230.600], ["M9", 169.400, 217.800], ["M9", 169.400, 219.400], ["M9", 169.400, 221.000], ["M9", 169.400, 222.600], ["M9", 169.400, 224.200], ["M9", 169.400, 225.800], ["M9", 169.400, 227.400], ["M9", 169.400, 229.000], ["M9", 169.400, 230.600], ["M9", 180.200, 317.800], ["M9", 180.200, 319.400], ["M9", 180.200, 321.000], ["M9", 180.200, 322.600], ["M9", 180.200, 324.200], ["M9", 180.200, 325.800], ["M9", 180.200, 327.400], ["M9", 180.200, 329.000], ["M9", 180.200, 330.600], ["M9", 174.800, 317.800], ["M9", 174.800, 319.400], ["M9", 174.800, 321.000], ["M9", 174.800, 322.600], ["M9", 174.800, 324.200], ["M9", 174.800, 325.800], ["M9", 174.800, 327.400], ["M9", 174.800, 329.000], ["M9", 174.800, 330.600], ["M9", 169.400, 317.800], ["M9", 169.400, 319.400], ["M9", 169.400, 321.000], ["M9", 169.400, 322.600], ["M9", 169.400, 324.200], ["M9", 169.400, 325.800], ["M9", 169.400, 327.400], ["M9", 169.400, 329.000], ["M9", 169.400, 330.600], ["M9", 228.800, 67.800], ["M9", 228.800, 69.400], ["M9", 228.800, 71.000], ["M9", 228.800, 72.600], ["M9", 228.800, 74.200], ["M9", 228.800, 75.800], ["M9", 228.800, 77.400], ["M9", 228.800, 79.000], ["M9", 228.800, 80.600], ["M9", 228.800, 82.200], ["M9", 223.400, 67.800], ["M9", 223.400, 69.400], ["M9", 223.400, 71.000], ["M9", 223.400, 72.600], ["M9", 223.400, 74.200], ["M9", 223.400, 75.800], ["M9", 223.400, 77.400], ["M9", 223.400, 79.000], ["M9", 223.400, 80.600], ["M9", 223.400, 82.200], ["M9", 218.000, 67.800], ["M9", 218.000, 69.400], ["M9", 218.000, 71.000], ["M9", 218.000, 72.600], ["M9", 218.000, 74.200], ["M9", 218.000, 75.800], ["M9", 218.000, 77.400], ["M9", 218.000, 79.000], ["M9", 218.000, 80.600], ["M9", 218.000, 82.200], ["M9", 228.800, 167.800], ["M9", 228.800, 169.400], ["M9", 228.800, 171.000], ["M9", 228.800, 172.600], ["M9", 228.800, 174.200], ["M9", 228.800, 175.800], ["M9", 228.800, 177.400], ["M9", 228.800, 179.000], ["M9", 228.800, 180.600], ["M9", 223.400, 167.800], ["M9", 223.400, 169.400], ["M9", 223.400, 171.000], ["M9", 223.400, 172.600], ["M9", 223.400, 174.200], ["M9", 223.400, 175.800], ["M9", 223.400, 177.400], ["M9", 223.400, 179.000], ["M9", 223.400, 180.600], ["M9", 218.000, 167.800], ["M9", 218.000, 169.400], ["M9", 218.000, 171.000], ["M9", 218.000, 172.600], ["M9", 218.000, 174.200], ["M9", 218.000, 175.800], ["M9", 218.000, 177.400], ["M9", 218.000, 179.000], ["M9", 218.000, 180.600], ["M9", 228.800, 267.800], ["M9", 228.800, 269.400], ["M9", 228.800, 271.000], ["M9", 228.800, 272.600], ["M9", 228.800, 274.200], ["M9", 228.800, 275.800], ["M9", 228.800, 277.400], ["M9", 228.800, 279.000], ["M9", 228.800, 280.600], ["M9", 223.400, 267.800], ["M9", 223.400, 269.400], ["M9", 223.400, 271.000], ["M9", 223.400, 272.600], ["M9", 223.400, 274.200], ["M9", 223.400, 275.800], ["M9", 223.400, 277.400], ["M9", 223.400, 279.000], ["M9", 223.400, 280.600], ["M9", 218.000, 267.800], ["M9", 218.000, 269.400], ["M9", 218.000, 271.000], ["M9", 218.000, 272.600], ["M9", 218.000, 274.200], ["M9", 218.000, 275.800], ["M9", 218.000, 277.400], ["M9", 218.000, 279.000], ["M9", 218.000, 280.600], ["M9", 282.800, 17.800], ["M9", 282.800, 19.400], ["M9", 282.800, 21.000], ["M9", 282.800, 22.600], ["M9", 282.800, 24.200], ["M9", 282.800, 25.800], ["M9", 282.800, 27.400], ["M9", 282.800, 29.000], ["M9", 282.800, 30.600], ["M9", 282.800, 32.200], ["M9", 277.400, 17.800], ["M9", 277.400, 19.400], ["M9", 277.400, 21.000], ["M9", 277.400, 22.600], ["M9", 277.400, 24.200], ["M9", 277.400, 25.800], ["M9", 277.400, 27.400], ["M9", 277.400, 29.000], ["M9", 277.400, 30.600], ["M9", 277.400, 32.200], ["M9", 272.000, 17.800], ["M9", 272.000, 19.400], ["M9", 272.000, 21.000], ["M9", 272.000, 22.600], ["M9", 272.000, 24.200], ["M9", 272.000, 25.800], ["M9", 272.000, 27.400], ["M9", 272.000, 29.000], ["M9", 272.000, 30.600], ["M9", 272.000, 32.200], ["M9", 282.800, 117.800], ["M9", 282.800, 119.400], ["M9", 282.800, 121.000], ["M9", 282.800, 122.600], ["M9", 282.800, 124.200], ["M9", 282.800, 125.800], ["M9", 282.800, 127.400], ["M9", 282.800, 129.000], ["M9", 282.800, 130.600], ["M9", 277.400, 117.800], ["M9", 277.400, 119.400], ["M9", 277.400, 121.000], ["M9", 277.400, 122.600], ["M9", 277.400, 124.200], ["M9", 277.400, 125.800], ["M9", 277.400, 127.400], ["M9", 277.400, 129.000], ["M9", 277.400, 130.600], ["M9", 272.000, 117.800], ["M9", 272.000, 119.400], ["M9", 272.000, 121.000], ["M9", 272.000, 122.600], ["M9", 272.000, 124.200], ["M9", 272.000, 125.800], ["M9", 272.000, 127.400], ["M9", 272.000, 129.000], ["M9", 272.000, 130.600], ["M9", 282.800, 217.800], ["M9", 282.800, 219.400], ["M9", 282.800, 221.000], ["M9", 282.800, 222.600], ["M9", 282.800, 224.200], ["M9", 282.800, 225.800], ["M9", 282.800, 227.400], ["M9", 282.800, 229.000], ["M9", 282.800, 230.600], ["M9", 277.400, 217.800], ["M9", 277.400, 219.400], ["M9", 277.400, 221.000], ["M9", 277.400, 222.600], ["M9", 277.400, 224.200], ["M9", 277.400, 225.800], ["M9", 277.400, 227.400], ["M9", 277.400, 229.000], ["M9", 277.400, 230.600], ["M9", 272.000, 217.800], ["M9", 272.000, 219.400], ["M9", 272.000, 221.000], ["M9", 272.000, 222.600], ["M9", 272.000, 224.200], ["M9", 272.000, 225.800], ["M9", 272.000, 227.400], ["M9", 272.000, 229.000], ["M9", 272.000, 230.600], ["M9", 282.800, 317.800], ["M9", 282.800, 319.400], ["M9", 282.800, 321.000], ["M9", 282.800, 322.600], ["M9", 282.800, 324.200], ["M9", 282.800, 325.800], ["M9", 282.800, 327.400], ["M9", 282.800, 329.000], ["M9", 282.800, 330.600], ["M9", 277.400, 317.800], ["M9", 277.400, 319.400], ["M9", 277.400, 321.000], ["M9", 277.400, 322.600], ["M9", 277.400, 324.200], ["M9", 277.400, 325.800], ["M9", 277.400, 327.400], ["M9", 277.400, 329.000], ["M9", 277.400, 330.600], ["M9", 272.000, 317.800], ["M9", 272.000, 319.400], ["M9", 272.000, 321.000], ["M9", 272.000, 322.600], ["M9", 272.000, 324.200], ["M9", 272.000, 325.800], ["M9", 272.000, 327.400], ["M9", 272.000, 329.000], ["M9", 272.000, 330.600], ["M9", 331.400, 67.800], ["M9", 331.400, 69.400], ["M9", 331.400, 71.000], ["M9", 331.400, 72.600], ["M9", 331.400, 74.200], ["M9", 331.400, 75.800], ["M9", 331.400, 77.400], ["M9", 331.400, 79.000], ["M9", 331.400, 80.600], ["M9", 331.400, 82.200], ["M9", 326.000, 67.800], ["M9", 326.000, 69.400], ["M9", 326.000, 71.000], ["M9", 326.000, 72.600], ["M9", 326.000, 74.200], ["M9", 326.000, 75.800], ["M9", 326.000, 77.400], ["M9", 326.000, 79.000], ["M9", 326.000, 80.600], ["M9", 326.000, 82.200], ["M9", 320.600, 67.800], ["M9", 320.600, 69.400], ["M9", 320.600, 71.000], ["M9", 320.600, 72.600], ["M9", 320.600, 74.200], ["M9", 320.600, 75.800], ["M9", 320.600, 77.400], ["M9", 320.600, 79.000], ["M9", 320.600, 80.600], ["M9", 320.600, 82.200], ["M9", 331.400, 167.800], ["M9", 331.400, 169.400], ["M9", 331.400, 171.000], ["M9", 331.400, 172.600], ["M9", 331.400, 174.200], ["M9", 331.400, 175.800], ["M9", 331.400, 177.400], ["M9", 331.400, 179.000], ["M9", 331.400, 180.600], ["M9", 326.000, 167.800], ["M9", 326.000, 169.400], ["M9", 326.000, 171.000], ["M9", 326.000, 172.600], ["M9", 326.000, 174.200], ["M9", 326.000, 175.800], ["M9", 326.000, 177.400], ["M9", 326.000, 179.000], ["M9", 326.000, 180.600], ["M9", 320.600, 167.800], ["M9", 320.600, 169.400], ["M9", 320.600, 171.000], ["M9", 320.600, 172.600], ["M9", 320.600, 174.200], ["M9", 320.600, 175.800], ["M9", 320.600, 177.400], ["M9", 320.600, 179.000], ["M9", 320.600, 180.600], ["M9", 331.400, 267.800], ["M9", 331.400, 269.400], ["M9", 331.400, 271.000], ["M9", 331.400, 272.600], ["M9", 331.400, 274.200], ["M9", 331.400, 275.800], ["M9", 331.400, 277.400], ["M9", 331.400, 279.000], ["M9", 331.400, 280.600], ["M9", 326.000, 267.800], ["M9", 326.000, 269.400], ["M9", 326.000, 271.000], ["M9", 326.000, 272.600], ["M9", 326.000, 274.200], ["M9", 326.000, 275.800], ["M9", 326.000, 277.400], ["M9", 326.000, 279.000], ["M9", 326.000, 280.600], ["M9", 320.600, 267.800], ["M9", 320.600, 269.400], ["M9", 320.600, 271.000], ["M9", 320.600, 272.600], ["M9", 320.600, 274.200], ["M9", 320.600, 275.800], ["M9", 320.600, 277.400], ["M9", 320.600, 279.000], ["M9", 320.600, 280.600]]
