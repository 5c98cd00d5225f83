# Written by scripts/bump_map.py from build/engine/6_final.def, VDD bump at (75, 25) um, M9 straps under 16 um squares
[power]
sources.VDD = [["M9", 31.700, 67.800], ["M9", 31.700, 69.400], ["M9", 31.700, 71.000], ["M9", 31.700, 72.600], ["M9", 31.700, 74.200], ["M9", 31.700, 75.800], ["M9", 31.700, 77.400], ["M9", 31.700, 79.000], ["M9", 31.700, 80.600], ["M9", 31.700, 82.200], ["M9", 26.300, 67.800], ["M9", 26.300, 69.400], ["M9", 26.300, 71.000], ["M9", 26.300, 72.600], ["M9", 26.300, 74.200], ["M9", 26.300, 75.800], ["M9", 26.300, 77.400], ["M9", 26.300, 79.000], ["M9", 26.300, 80.600], ["M9", 26.300, 82.200], ["M9", 20.900, 67.800], ["M9", 20.900, 69.400], ["M9", 20.900, 71.000], ["M9", 20.900, 72.600], ["M9", 20.900, 74.200], ["M9", 20.900, 75.800], ["M9", 20.900, 77.400], ["M9", 20.900, 79.000], ["M9", 20.900, 80.600], ["M9", 20.900, 82.200], ["M9", 31.700, 167.800], ["M9", 31.700, 169.400], ["M9", 31.700, 171.000], ["M9", 31.700, 172.600], ["M9", 31.700, 174.200], ["M9", 31.700, 175.800], ["M9", 31.700, 177.400], ["M9", 31.700, 179.000], ["M9", 31.700, 180.600], ["M9", 26.300, 167.800], ["M9", 26.300, 169.400], ["M9", 26.300, 171.000], ["M9", 26.300, 172.600], ["M9", 26.300, 174.200], ["M9", 26.300, 175.800], ["M9", 26.300, 177.400], ["M9", 26.300, 179.000], ["M9", 26.300, 180.600], ["M9", 20.900, 167.800], ["M9", 20.900, 169.400], ["M9", 20.900, 171.000], ["M9", 20.900, 172.600], ["M9", 20.900, 174.200], ["M9", 20.900, 175.800], ["M9", 20.900, 177.400], ["M9", 20.900, 179.000], ["M9", 20.900, 180.600], ["M9", 31.700, 267.800], ["M9", 31.700, 269.400], ["M9", 31.700, 271.000], ["M9", 31.700, 272.600], ["M9", 31.700, 274.200], ["M9", 31.700, 275.800], ["M9", 31.700, 277.400], ["M9", 31.700, 279.000], ["M9", 31.700, 280.600], ["M9", 26.300, 267.800], ["M9", 26.300, 269.400], ["M9", 26.300, 271.000], ["M9", 26.300, 272.600], ["M9", 26.300, 274.200], ["M9", 26.300, 275.800], ["M9", 26.300, 277.400], ["M9", 26.300, 279.000], ["M9", 26.300, 280.600], ["M9", 20.900, 267.800], ["M9", 20.900, 269.400], ["M9", 20.900, 271.000], ["M9", 20.900, 272.600], ["M9", 20.900, 274.200], ["M9", 20.900, 275.800], ["M9", 20.900, 277.400], ["M9", 20.900, 279.000], ["M9", 20.900, 280.600], ["M9", 80.300, 17.800], ["M9", 80.300, 19.400], ["M9", 80.300, 21.000], ["M9", 80.300, 22.600], ["M9", 80.300, 24.200], ["M9", 80.300, 25.800], ["M9", 80.300, 27.400], ["M9", 80.300, 29.000], ["M9", 80.300, 30.600], ["M9", 80.300, 32.200], ["M9", 74.900, 17.800], ["M9", 74.900, 19.400], ["M9", 74.900, 21.000], ["M9", 74.900, 22.600], ["M9", 74.900, 24.200], ["M9", 74.900, 25.800], ["M9", 74.900, 27.400], ["M9", 74.900, 29.000], ["M9", 74.900, 30.600], ["M9", 74.900, 32.200], ["M9", 69.500, 17.800], ["M9", 69.500, 19.400], ["M9", 69.500, 21.000], ["M9", 69.500, 22.600], ["M9", 69.500, 24.200], ["M9", 69.500, 25.800], ["M9", 69.500, 27.400], ["M9", 69.500, 29.000], ["M9", 69.500, 30.600], ["M9", 69.500, 32.200], ["M9", 80.300, 117.800], ["M9", 80.300, 119.400], ["M9", 80.300, 121.000], ["M9", 80.300, 122.600], ["M9", 80.300, 124.200], ["M9", 80.300, 125.800], ["M9", 80.300, 127.400], ["M9", 80.300, 129.000], ["M9", 80.300, 130.600], ["M9", 74.900, 117.800], ["M9", 74.900, 119.400], ["M9", 74.900, 121.000], ["M9", 74.900, 122.600], ["M9", 74.900, 124.200], ["M9", 74.900, 125.800], ["M9", 74.900, 127.400], ["M9", 74.900, 129.000], ["M9", 74.900, 130.600], ["M9", 69.500, 117.800], ["M9", 69.500, 119.400], ["M9", 69.500, 121.000], ["M9", 69.500, 122.600], ["M9", 69.500, 124.200], ["M9", 69.500, 125.800], ["M9", 69.500, 127.400], ["M9", 69.500, 129.000], ["M9", 69.500, 130.600], ["M9", 80.300, 217.800], ["M9", 80.300, 219.400], ["M9", 80.300, 221.000], ["M9", 80.300, 222.600], ["M9", 80.300, 224.200], ["M9", 80.300, 225.800], ["M9", 80.300, 227.400], ["M9", 80.300, 229.000], ["M9", 80.300, 230.600], ["M9", 74.900, 217.800], ["M9", 74.900, 219.400], ["M9", 74.900, 221.000], ["M9", 74.900, 222.600], ["M9", 74.900, 224.200], ["M9", 74.900, 225.800], ["M9", 74.900, 227.400], ["M9", 74.900, 229.000], ["M9", 74.900, 230.600], ["M9", 69.500, 217.800], ["M9", 69.500, 219.400], ["M9", 69.500, 221.000], ["M9", 69.500, 222.600], ["M9", 69.500, 224.200], ["M9", 69.500, 225.800], ["M9", 69.500, 227.400], ["M9", 69.500, 229.000], ["M9", 69.500, 230.600], ["M9", 80.300, 317.800], ["M9", 80.300, 319.400], ["M9", 80.300, 321.000], ["M9", 80.300, 322.600], ["M9", 80.300, 324.200], ["M9", 80.300, 325.800], ["M9", 80.300, 327.400], ["M9", 80.300, 329.000], ["M9", 80.300, 330.600], ["M9", 74.900, 317.800], ["M9", 74.900, 319.400], ["M9", 74.900, 321.000], ["M9", 74.900, 322.600], ["M9", 74.900, 324.200], ["M9", 74.900, 325.800], ["M9", 74.900, 327.400], ["M9", 74.900, 329.000], ["M9", 74.900, 330.600], ["M9", 69.500, 317.800], ["M9", 69.500, 319.400], ["M9", 69.500, 321.000], ["M9", 69.500, 322.600], ["M9", 69.500, 324.200], ["M9", 69.500, 325.800], ["M9", 69.500, 327.400], ["M9", 69.500, 329.000], ["M9", 69.500, 330.600], ["M9", 128.900, 67.800], ["M9", 128.900, 69.400], ["M9", 128.900, 71.000], ["M9", 128.900, 72.600], ["M9", 128.900, 74.200], ["M9", 128.900, 75.800], ["M9", 128.900, 77.400], ["M9", 128.900, 79.000], ["M9", 128.900, 80.600], ["M9", 128.900, 82.200], ["M9", 123.500, 67.800], ["M9", 123.500, 69.400], ["M9", 123.500, 71.000], ["M9", 123.500, 72.600], ["M9", 123.500, 74.200], ["M9", 123.500, 75.800], ["M9", 123.500, 77.400], ["M9", 123.500, 79.000], ["M9", 123.500, 80.600], ["M9", 123.500, 82.200], ["M9", 118.100, 67.800], ["M9", 118.100, 69.400], ["M9", 118.100, 71.000], ["M9", 118.100, 72.600], ["M9", 118.100, 74.200], ["M9", 118.100, 75.800], ["M9", 118.100, 77.400], ["M9", 118.100, 79.000], ["M9", 118.100, 80.600], ["M9", 118.100, 82.200], ["M9", 128.900, 167.800], ["M9", 128.900, 169.400], ["M9", 128.900, 171.000], ["M9", 128.900, 172.600], ["M9", 128.900, 174.200], ["M9", 128.900, 175.800], ["M9", 128.900, 177.400], ["M9", 128.900, 179.000], ["M9", 128.900, 180.600], ["M9", 123.500, 167.800], ["M9", 123.500, 169.400], ["M9", 123.500, 171.000], ["M9", 123.500, 172.600], ["M9", 123.500, 174.200], ["M9", 123.500, 175.800], ["M9", 123.500, 177.400], ["M9", 123.500, 179.000], ["M9", 123.500, 180.600], ["M9", 118.100, 167.800], ["M9", 118.100, 169.400], ["M9", 118.100, 171.000], ["M9", 118.100, 172.600], ["M9", 118.100, 174.200], ["M9", 118.100, 175.800], ["M9", 118.100, 177.400], ["M9", 118.100, 179.000], ["M9", 118.100, 180.600], ["M9", 128.900, 267.800], ["M9", 128.900, 269.400], ["M9", 128.900, 271.000], ["M9", 128.900, 272.600], ["M9", 128.900, 274.200], ["M9", 128.900, 275.800], ["M9", 128.900, 277.400], ["M9", 128.900, 279.000], ["M9", 128.900, 280.600], ["M9", 123.500, 267.800], ["M9", 123.500, 269.400], ["M9", 123.500, 271.000], ["M9", 123.500, 272.600], ["M9", 123.500, 274.200], ["M9", 123.500, 275.800], ["M9", 123.500, 277.400], ["M9", 123.500, 279.000], ["M9", 123.500, 280.600], ["M9", 118.100, 267.800], ["M9", 118.100, 269.400], ["M9", 118.100, 271.000], ["M9", 118.100, 272.600], ["M9", 118.100, 274.200], ["M9", 118.100, 275.800], ["M9", 118.100, 277.400], ["M9", 118.100, 279.000], ["M9", 118.100, 280.600], ["M9", 182.900, 17.800], ["M9", 182.900, 19.400], ["M9", 182.900, 21.000], ["M9", 182.900, 22.600], ["M9", 182.900, 24.200], ["M9", 182.900, 25.800], ["M9", 182.900, 27.400], ["M9", 182.900, 29.000], ["M9", 182.900, 30.600], ["M9", 182.900, 32.200], ["M9", 177.500, 17.800], ["M9", 177.500, 19.400], ["M9", 177.500, 21.000], ["M9", 177.500, 22.600], ["M9", 177.500, 24.200], ["M9", 177.500, 25.800], ["M9", 177.500, 27.400], ["M9", 177.500, 29.000], ["M9", 177.500, 30.600], ["M9", 177.500, 32.200], ["M9", 172.100, 17.800], ["M9", 172.100, 19.400], ["M9", 172.100, 21.000], ["M9", 172.100, 22.600], ["M9", 172.100, 24.200], ["M9", 172.100, 25.800], ["M9", 172.100, 27.400], ["M9", 172.100, 29.000], ["M9", 172.100, 30.600], ["M9", 172.100, 32.200], ["M9", 182.900, 117.800], ["M9", 182.900, 119.400], ["M9", 182.900, 121.000], ["M9", 182.900, 122.600], ["M9", 182.900, 124.200], ["M9", 182.900, 125.800], ["M9", 182.900, 127.400], ["M9", 182.900, 129.000], ["M9", 182.900, 130.600], ["M9", 177.500, 117.800], ["M9", 177.500, 119.400], ["M9", 177.500, 121.000], ["M9", 177.500, 122.600], ["M9", 177.500, 124.200], ["M9", 177.500, 125.800], ["M9", 177.500, 127.400], ["M9", 177.500, 129.000], ["M9", 177.500, 130.600], ["M9", 172.100, 117.800], ["M9", 172.100, 119.400], ["M9", 172.100, 121.000], ["M9", 172.100, 122.600], ["M9", 172.100, 124.200], ["M9", 172.100, 125.800], ["M9", 172.100, 127.400], ["M9", 172.100, 129.000], ["M9", 172.100, 130.600], ["M9", 182.900, 217.800], ["M9", 182.900, 219.400], ["M9", 182.900, 221.000], ["M9", 182.900, 222.600], ["M9", 182.900, 224.200], ["M9", 182.900, 225.800], ["M9", 182.900, 227.400], ["M9", 182.900, 229.000], ["M9", 182.900, 230.600], ["M9", 177.500, 217.800], ["M9", 177.500, 219.400], ["M9", 177.500, 221.000], ["M9", 177.500, 222.600], ["M9", 177.500, 224.200], ["M9", 177.500, 225.800], ["M9", 177.500, 227.400], ["M9", 177.500, 229.000], ["M9", 177.500, 230.600], ["M9", 172.100, 217.800], ["M9", 172.100, 219.400], ["M9", 172.100, 221.000], ["M9", 172.100, 222.600], ["M9", 172.100, 224.200], ["M9", 172.100, 225.800], ["M9", 172.100, 227.400], ["M9", 172.100, 229.000], ["M9", 172.100, 230.600], ["M9", 182.900, 317.800], ["M9", 182.900, 319.400], ["M9", 182.900, 321.000], ["M9", 182.900, 322.600], ["M9", 182.900, 324.200], ["M9", 182.900, 325.800], ["M9", 182.900, 327.400], ["M9", 182.900, 329.000], ["M9", 182.900, 330.600], ["M9", 177.500, 317.800], ["M9", 177.500, 319.400], ["M9", 177.500, 321.000], ["M9", 177.500, 322.600], ["M9", 177.500, 324.200], ["M9", 177.500, 325.800], ["M9", 177.500, 327.400], ["M9", 177.500, 329.000], ["M9", 177.500, 330.600], ["M9", 172.100, 317.800], ["M9", 172.100, 319.400], ["M9", 172.100, 321.000], ["M9", 172.100, 322.600], ["M9", 172.100, 324.200], ["M9", 172.100, 325.800], ["M9", 172.100, 327.400], ["M9", 172.100, 329.000], ["M9", 172.100, 330.600], ["M9", 231.500, 67.800], ["M9", 231.500, 69.400], ["M9", 231.500, 71.000], ["M9", 231.500, 72.600], ["M9", 231.500, 74.200], ["M9", 231.500, 75.800], ["M9", 231.500, 77.400], ["M9", 231.500, 79.000], ["M9", 231.500, 80.600], ["M9", 231.500, 82.200], ["M9", 226.100, 67.800], ["M9", 226.100, 69.400], ["M9", 226.100, 71.000], ["M9", 226.100, 72.600], ["M9", 226.100, 74.200], ["M9", 226.100, 75.800], ["M9", 226.100, 77.400], ["M9", 226.100, 79.000], ["M9", 226.100, 80.600], ["M9", 226.100, 82.200], ["M9", 220.700, 67.800], ["M9", 220.700, 69.400], ["M9", 220.700, 71.000], ["M9", 220.700, 72.600], ["M9", 220.700, 74.200], ["M9", 220.700, 75.800], ["M9", 220.700, 77.400], ["M9", 220.700, 79.000], ["M9", 220.700, 80.600], ["M9", 220.700, 82.200], ["M9", 231.500, 167.800], ["M9", 231.500, 169.400], ["M9", 231.500, 171.000], ["M9", 231.500, 172.600], ["M9", 231.500, 174.200], ["M9", 231.500, 175.800], ["M9", 231.500, 177.400], ["M9", 231.500, 179.000], ["M9", 231.500, 180.600], ["M9", 226.100, 167.800], ["M9", 226.100, 169.400], ["M9", 226.100, 171.000], ["M9", 226.100, 172.600], ["M9", 226.100, 174.200], ["M9", 226.100, 175.800], ["M9", 226.100, 177.400], ["M9", 226.100, 179.000], ["M9", 226.100, 180.600], ["M9", 220.700, 167.800], ["M9", 220.700, 169.400], ["M9", 220.700, 171.000], ["M9", 220.700, 172.600], ["M9", 220.700, 174.200], ["M9", 220.700, 175.800], ["M9", 220.700, 177.400], ["M9", 220.700, 179.000], ["M9", 220.700, 180.600], ["M9", 231.500, 267.800], ["M9", 231.500, 269.400], ["M9", 231.500, 271.000], ["M9", 231.500, 272.600], ["M9", 231.500, 274.200], ["M9", 231.500, 275.800], ["M9", 231.500, 277.400], ["M9", 231.500, 279.000], ["M9", 231.500, 280.600], ["M9", 226.100, 267.800], ["M9", 226.100, 269.400], ["M9", 226.100, 271.000], ["M9", 226.100, 272.600], ["M9", 226.100, 274.200], ["M9", 226.100, 275.800], ["M9", 226.100, 277.400], ["M9", 226.100, 279.000], ["M9", 226.100, 280.600], ["M9", 220.700, 267.800], ["M9", 220.700, 269.400], ["M9", 220.700, 271.000], ["M9", 220.700, 272.600], ["M9", 220.700, 274.200], ["M9", 220.700, 275.800], ["M9", 220.700, 277.400], ["M9", 220.700, 279.000], ["M9", 220.700, 280.600], ["M9", 280.100, 17.800], ["M9", 280.100, 19.400], ["M9", 280.100, 21.000], ["M9", 280.100, 22.600], ["M9", 280.100, 24.200], ["M9", 280.100, 25.800], ["M9", 280.100, 27.400], ["M9", 280.100, 29.000], ["M9", 280.100, 30.600], ["M9", 280.100, 32.200], ["M9", 274.700, 17.800], ["M9", 274.700, 19.400], ["M9", 274.700, 21.000], ["M9", 274.700, 22.600], ["M9", 274.700, 24.200], ["M9", 274.700, 25.800], ["M9", 274.700, 27.400], ["M9", 274.700, 29.000], ["M9", 274.700, 30.600], ["M9", 274.700, 32.200], ["M9", 269.300, 17.800], ["M9", 269.300, 19.400], ["M9", 269.300, 21.000], ["M9", 269.300, 22.600], ["M9", 269.300, 24.200], ["M9", 269.300, 25.800], ["M9", 269.300, 27.400], ["M9", 269.300, 29.000], ["M9", 269.300, 30.600], ["M9", 269.300, 32.200], ["M9", 280.100, 117.800], ["M9", 280.100, 119.400], ["M9", 280.100, 121.000], ["M9", 280.100, 122.600], ["M9", 280.100, 124.200], ["M9", 280.100, 125.800], ["M9", 280.100, 127.400], ["M9", 280.100, 129.000], ["M9", 280.100, 130.600], ["M9", 274.700, 117.800], ["M9", 274.700, 119.400], ["M9", 274.700, 121.000], ["M9", 274.700, 122.600], ["M9", 274.700, 124.200], ["M9", 274.700, 125.800], ["M9", 274.700, 127.400], ["M9", 274.700, 129.000], ["M9", 274.700, 130.600], ["M9", 269.300, 117.800], ["M9", 269.300, 119.400], ["M9", 269.300, 121.000], ["M9", 269.300, 122.600], ["M9", 269.300, 124.200], ["M9", 269.300, 125.800], ["M9", 269.300, 127.400], ["M9", 269.300, 129.000], ["M9", 269.300, 130.600], ["M9", 280.100, 217.800], ["M9", 280.100, 219.400], ["M9", 280.100, 221.000], ["M9", 280.100, 222.600], ["M9", 280.100, 224.200], ["M9", 280.100, 225.800], ["M9", 280.100, 227.400], ["M9", 280.100, 229.000], ["M9", 280.100, 230.600], ["M9", 274.700, 217.800], ["M9", 274.700, 219.400], ["M9", 274.700, 221.000], ["M9", 274.700, 222.600], ["M9", 274.700, 224.200], ["M9", 274.700, 225.800], ["M9", 274.700, 227.400], ["M9", 274.700, 229.000], ["M9", 274.700, 230.600], ["M9", 269.300, 217.800], ["M9", 269.300, 219.400], ["M9", 269.300, 221.000], ["M9", 269.300, 222.600], ["M9", 269.300, 224.200], ["M9", 269.300, 225.800], ["M9", 269.300, 227.400], ["M9", 269.300, 229.000], ["M9", 269.300, 230.600], ["M9", 280.100, 317.800], ["M9", 280.100, 319.400], ["M9", 280.100, 321.000], ["M9", 280.100, 322.600], ["M9", 280.100, 324.200], ["M9", 280.100, 325.800], ["M9", 280.100, 327.400], ["M9", 280.100, 329.000], ["M9", 280.100, 330.600], ["M9", 274.700, 317.800], ["M9", 274.700, 319.400], ["M9", 274.700, 321.000], ["M9", 274.700, 322.600], ["M9", 274.700, 324.200], ["M9", 274.700, 325.800], ["M9", 274.700, 327.400], ["M9", 274.700, 329.000], ["M9", 274.700, 330.600], ["M9", 269.300, 317.800], ["M9", 269.300, 319.400], ["M9", 269.300, 321.000], ["M9", 269.300, 322.600], ["M9", 269.300, 324.200], ["M9", 269.300, 325.800], ["M9", 269.300, 327.400], ["M9", 269.300, 329.000], ["M9", 269.300, 330.600], ["M9", 328.700, 67.800], ["M9", 328.700, 69.400], ["M9", 328.700, 71.000], ["M9", 328.700, 72.600], ["M9", 328.700, 74.200], ["M9", 328.700, 75.800], ["M9", 328.700, 77.400], ["M9", 328.700, 79.000], ["M9", 328.700, 80.600], ["M9", 328.700, 82.200], ["M9", 323.300, 67.800], ["M9", 323.300, 69.400], ["M9", 323.300, 71.000], ["M9", 323.300, 72.600], ["M9", 323.300, 74.200], ["M9", 323.300, 75.800], ["M9", 323.300, 77.400], ["M9", 323.300, 79.000], ["M9", 323.300, 80.600], ["M9", 323.300, 82.200], ["M9", 317.900, 67.800], ["M9", 317.900, 69.400], ["M9", 317.900, 71.000], ["M9", 317.900, 72.600], ["M9", 317.900, 74.200], ["M9", 317.900, 75.800], ["M9", 317.900, 77.400], ["M9", 317.900, 79.000], ["M9", 317.900, 80.600], ["M9", 317.900, 82.200], ["M9", 328.700, 167.800], ["M9", 328.700, 169.400], ["M9", 328.700, 171.000], ["M9", 328.700, 172.600], ["M9", 328.700, 174.200], ["M9", 328.700, 175.800], ["M9", 328.700, 177.400], ["M9", 328.700, 179.000], ["M9", 328.700, 180.600], ["M9", 323.300, 167.800], ["M9", 323.300, 169.400], ["M9", 323.300, 171.000], ["M9", 323.300, 172.600], ["M9", 323.300, 174.200], ["M9", 323.300, 175.800], ["M9", 323.300, 177.400], ["M9", 323.300, 179.000], ["M9", 323.300, 180.600], ["M9", 317.900, 167.800], ["M9", 317.900, 169.400], ["M9", 317.900, 171.000], ["M9", 317.900, 172.600], ["M9", 317.900, 174.200], ["M9", 317.900, 175.800], ["M9", 317.900, 177.400], ["M9", 317.900, 179.000], ["M9", 317.900, 180.600], ["M9", 328.700, 267.800], ["M9", 328.700, 269.400], ["M9", 328.700, 271.000], ["M9", 328.700, 272.600], ["M9", 328.700, 274.200], ["M9", 328.700, 275.800], ["M9", 328.700, 277.400], ["M9", 328.700, 279.000], ["M9", 328.700, 280.600], ["M9", 323.300, 267.800], ["M9", 323.300, 269.400], ["M9", 323.300, 271.000], ["M9", 323.300, 272.600], ["M9", 323.300, 274.200], ["M9", 323.300, 275.800], ["M9", 323.300, 277.400], ["M9", 323.300, 279.000], ["M9", 323.300, 280.600], ["M9", 317.900, 267.800], ["M9", 317.900, 269.400], ["M9", 317.900, 271.000], ["M9", 317.900, 272.600], ["M9", 317.900, 274.200], ["M9", 317.900, 275.800], ["M9", 317.900, 277.400], ["M9", 317.900, 279.000], ["M9", 317.900, 280.600]]
sources.VSS = [["M9", 29.000, 17.800], ["M9", 29.000, 19.400], ["M9", 29.000, 21.000], ["M9", 29.000, 22.600], ["M9", 29.000, 24.200], ["M9", 29.000, 25.800], ["M9", 29.000, 27.400], ["M9", 29.000, 29.000], ["M9", 29.000, 30.600], ["M9", 29.000, 32.200], ["M9", 23.600, 17.800], ["M9", 23.600, 19.400], ["M9", 23.600, 21.000], ["M9", 23.600, 22.600], ["M9", 23.600, 24.200], ["M9", 23.600, 25.800], ["M9", 23.600, 27.400], ["M9", 23.600, 29.000], ["M9", 23.600, 30.600], ["M9", 23.600, 32.200], ["M9", 18.200, 17.800], ["M9", 18.200, 19.400], ["M9", 18.200, 21.000], ["M9", 18.200, 22.600], ["M9", 18.200, 24.200], ["M9", 18.200, 25.800], ["M9", 18.200, 27.400], ["M9", 18.200, 29.000], ["M9", 18.200, 30.600], ["M9", 18.200, 32.200], ["M9", 29.000, 117.800], ["M9", 29.000, 119.400], ["M9", 29.000, 121.000], ["M9", 29.000, 122.600], ["M9", 29.000, 124.200], ["M9", 29.000, 125.800], ["M9", 29.000, 127.400], ["M9", 29.000, 129.000], ["M9", 29.000, 130.600], ["M9", 23.600, 117.800], ["M9", 23.600, 119.400], ["M9", 23.600, 121.000], ["M9", 23.600, 122.600], ["M9", 23.600, 124.200], ["M9", 23.600, 125.800], ["M9", 23.600, 127.400], ["M9", 23.600, 129.000], ["M9", 23.600, 130.600], ["M9", 18.200, 117.800], ["M9", 18.200, 119.400], ["M9", 18.200, 121.000], ["M9", 18.200, 122.600], ["M9", 18.200, 124.200], ["M9", 18.200, 125.800], ["M9", 18.200, 127.400], ["M9", 18.200, 129.000], ["M9", 18.200, 130.600], ["M9", 29.000, 217.800], ["M9", 29.000, 219.400], ["M9", 29.000, 221.000], ["M9", 29.000, 222.600], ["M9", 29.000, 224.200], ["M9", 29.000, 225.800], ["M9", 29.000, 227.400], ["M9", 29.000, 229.000], ["M9", 29.000, 230.600], ["M9", 23.600, 217.800], ["M9", 23.600, 219.400], ["M9", 23.600, 221.000], ["M9", 23.600, 222.600], ["M9", 23.600, 224.200], ["M9", 23.600, 225.800], ["M9", 23.600, 227.400], ["M9", 23.600, 229.000], ["M9", 23.600, 230.600], ["M9", 18.200, 217.800], ["M9", 18.200, 219.400], ["M9", 18.200, 221.000], ["M9", 18.200, 222.600], ["M9", 18.200, 224.200], ["M9", 18.200, 225.800], ["M9", 18.200, 227.400], ["M9", 18.200, 229.000], ["M9", 18.200, 230.600], ["M9", 29.000, 317.800], ["M9", 29.000, 319.400], ["M9", 29.000, 321.000], ["M9", 29.000, 322.600], ["M9", 29.000, 324.200], ["M9", 29.000, 325.800], ["M9", 29.000, 327.400], ["M9", 29.000, 329.000], ["M9", 29.000, 330.600], ["M9", 23.600, 317.800], ["M9", 23.600, 319.400], ["M9", 23.600, 321.000], ["M9", 23.600, 322.600], ["M9", 23.600, 324.200], ["M9", 23.600, 325.800], ["M9", 23.600, 327.400], ["M9", 23.600, 329.000], ["M9", 23.600, 330.600], ["M9", 18.200, 317.800], ["M9", 18.200, 319.400], ["M9", 18.200, 321.000], ["M9", 18.200, 322.600], ["M9", 18.200, 324.200], ["M9", 18.200, 325.800], ["M9", 18.200, 327.400], ["M9", 18.200, 329.000], ["M9", 18.200, 330.600], ["M9", 83.000, 67.800], ["M9", 83.000, 69.400], ["M9", 83.000, 71.000], ["M9", 83.000, 72.600], ["M9", 83.000, 74.200], ["M9", 83.000, 75.800], ["M9", 83.000, 77.400], ["M9", 83.000, 79.000], ["M9", 83.000, 80.600], ["M9", 83.000, 82.200], ["M9", 77.600, 67.800], ["M9", 77.600, 69.400], ["M9", 77.600, 71.000], ["M9", 77.600, 72.600], ["M9", 77.600, 74.200], ["M9", 77.600, 75.800], ["M9", 77.600, 77.400], ["M9", 77.600, 79.000], ["M9", 77.600, 80.600], ["M9", 77.600, 82.200], ["M9", 72.200, 67.800], ["M9", 72.200, 69.400], ["M9", 72.200, 71.000], ["M9", 72.200, 72.600], ["M9", 72.200, 74.200], ["M9", 72.200, 75.800], ["M9", 72.200, 77.400], ["M9", 72.200, 79.000], ["M9", 72.200, 80.600], ["M9", 72.200, 82.200], ["M9", 83.000, 167.800], ["M9", 83.000, 169.400], ["M9", 83.000, 171.000], ["M9", 83.000, 172.600], ["M9", 83.000, 174.200], ["M9", 83.000, 175.800], ["M9", 83.000, 177.400], ["M9", 83.000, 179.000], ["M9", 83.000, 180.600], ["M9", 77.600, 167.800], ["M9", 77.600, 169.400], ["M9", 77.600, 171.000], ["M9", 77.600, 172.600], ["M9", 77.600, 174.200], ["M9", 77.600, 175.800], ["M9", 77.600, 177.400], ["M9", 77.600, 179.000], ["M9", 77.600, 180.600], ["M9", 72.200, 167.800], ["M9", 72.200, 169.400], ["M9", 72.200, 171.000], ["M9", 72.200, 172.600], ["M9", 72.200, 174.200], ["M9", 72.200, 175.800], ["M9", 72.200, 177.400], ["M9", 72.200, 179.000], ["M9", 72.200, 180.600], ["M9", 83.000, 267.800], ["M9", 83.000, 269.400], ["M9", 83.000, 271.000], ["M9", 83.000, 272.600], ["M9", 83.000, 274.200], ["M9", 83.000, 275.800], ["M9", 83.000, 277.400], ["M9", 83.000, 279.000], ["M9", 83.000, 280.600], ["M9", 77.600, 267.800], ["M9", 77.600, 269.400], ["M9", 77.600, 271.000], ["M9", 77.600, 272.600], ["M9", 77.600, 274.200], ["M9", 77.600, 275.800], ["M9", 77.600, 277.400], ["M9", 77.600, 279.000], ["M9", 77.600, 280.600], ["M9", 72.200, 267.800], ["M9", 72.200, 269.400], ["M9", 72.200, 271.000], ["M9", 72.200, 272.600], ["M9", 72.200, 274.200], ["M9", 72.200, 275.800], ["M9", 72.200, 277.400], ["M9", 72.200, 279.000], ["M9", 72.200, 280.600], ["M9", 131.600, 17.800], ["M9", 131.600, 19.400], ["M9", 131.600, 21.000], ["M9", 131.600, 22.600], ["M9", 131.600, 24.200], ["M9", 131.600, 25.800], ["M9", 131.600, 27.400], ["M9", 131.600, 29.000], ["M9", 131.600, 30.600], ["M9", 131.600, 32.200], ["M9", 126.200, 17.800], ["M9", 126.200, 19.400], ["M9", 126.200, 21.000], ["M9", 126.200, 22.600], ["M9", 126.200, 24.200], ["M9", 126.200, 25.800], ["M9", 126.200, 27.400], ["M9", 126.200, 29.000], ["M9", 126.200, 30.600], ["M9", 126.200, 32.200], ["M9", 120.800, 17.800], ["M9", 120.800, 19.400], ["M9", 120.800, 21.000], ["M9", 120.800, 22.600], ["M9", 120.800, 24.200], ["M9", 120.800, 25.800], ["M9", 120.800, 27.400], ["M9", 120.800, 29.000], ["M9", 120.800, 30.600], ["M9", 120.800, 32.200], ["M9", 131.600, 117.800], ["M9", 131.600, 119.400], ["M9", 131.600, 121.000], ["M9", 131.600, 122.600], ["M9", 131.600, 124.200], ["M9", 131.600, 125.800], ["M9", 131.600, 127.400], ["M9", 131.600, 129.000], ["M9", 131.600, 130.600], ["M9", 126.200, 117.800], ["M9", 126.200, 119.400], ["M9", 126.200, 121.000], ["M9", 126.200, 122.600], ["M9", 126.200, 124.200], ["M9", 126.200, 125.800], ["M9", 126.200, 127.400], ["M9", 126.200, 129.000], ["M9", 126.200, 130.600], ["M9", 120.800, 117.800], ["M9", 120.800, 119.400], ["M9", 120.800, 121.000], ["M9", 120.800, 122.600], ["M9", 120.800, 124.200], ["M9", 120.800, 125.800], ["M9", 120.800, 127.400], ["M9", 120.800, 129.000], ["M9", 120.800, 130.600], ["M9", 131.600, 217.800], ["M9", 131.600, 219.400], ["M9", 131.600, 221.000], ["M9", 131.600, 222.600], ["M9", 131.600, 224.200], ["M9", 131.600, 225.800], ["M9", 131.600, 227.400], ["M9", 131.600, 229.000], ["M9", 131.600, 230.600], ["M9", 126.200, 217.800], ["M9", 126.200, 219.400], ["M9", 126.200, 221.000], ["M9", 126.200, 222.600], ["M9", 126.200, 224.200], ["M9", 126.200, 225.800], ["M9", 126.200, 227.400], ["M9", 126.200, 229.000], ["M9", 126.200, 230.600], ["M9", 120.800, 217.800], ["M9", 120.800, 219.400], ["M9", 120.800, 221.000], ["M9", 120.800, 222.600], ["M9", 120.800, 224.200], ["M9", 120.800, 225.800], ["M9", 120.800, 227.400], ["M9", 120.800, 229.000], ["M9", 120.800, 230.600], ["M9", 131.600, 317.800], ["M9", 131.600, 319.400], ["M9", 131.600, 321.000], ["M9", 131.600, 322.600], ["M9", 131.600, 324.200], ["M9", 131.600, 325.800], ["M9", 131.600, 327.400], ["M9", 131.600, 329.000], ["M9", 131.600, 330.600], ["M9", 126.200, 317.800], ["M9", 126.200, 319.400], ["M9", 126.200, 321.000], ["M9", 126.200, 322.600], ["M9", 126.200, 324.200], ["M9", 126.200, 325.800], ["M9", 126.200, 327.400], ["M9", 126.200, 329.000], ["M9", 126.200, 330.600], ["M9", 120.800, 317.800], ["M9", 120.800, 319.400], ["M9", 120.800, 321.000], ["M9", 120.800, 322.600], ["M9", 120.800, 324.200], ["M9", 120.800, 325.800], ["M9", 120.800, 327.400], ["M9", 120.800, 329.000], ["M9", 120.800, 330.600], ["M9", 180.200, 67.800], ["M9", 180.200, 69.400], ["M9", 180.200, 71.000], ["M9", 180.200, 72.600], ["M9", 180.200, 74.200], ["M9", 180.200, 75.800], ["M9", 180.200, 77.400], ["M9", 180.200, 79.000], ["M9", 180.200, 80.600], ["M9", 180.200, 82.200], ["M9", 174.800, 67.800], ["M9", 174.800, 69.400], ["M9", 174.800, 71.000], ["M9", 174.800, 72.600], ["M9", 174.800, 74.200], ["M9", 174.800, 75.800], ["M9", 174.800, 77.400], ["M9", 174.800, 79.000], ["M9", 174.800, 80.600], ["M9", 174.800, 82.200], ["M9", 169.400, 67.800], ["M9", 169.400, 69.400], ["M9", 169.400, 71.000], ["M9", 169.400, 72.600], ["M9", 169.400, 74.200], ["M9", 169.400, 75.800], ["M9", 169.400, 77.400], ["M9", 169.400, 79.000], ["M9", 169.400, 80.600], ["M9", 169.400, 82.200], ["M9", 180.200, 167.800], ["M9", 180.200, 169.400], ["M9", 180.200, 171.000], ["M9", 180.200, 172.600], ["M9", 180.200, 174.200], ["M9", 180.200, 175.800], ["M9", 180.200, 177.400], ["M9", 180.200, 179.000], ["M9", 180.200, 180.600], ["M9", 174.800, 167.800], ["M9", 174.800, 169.400], ["M9", 174.800, 171.000], ["M9", 174.800, 172.600], ["M9", 174.800, 174.200], ["M9", 174.800, 175.800], ["M9", 174.800, 177.400], ["M9", 174.800, 179.000], ["M9", 174.800, 180.600], ["M9", 169.400, 167.800], ["M9", 169.400, 169.400], ["M9", 169.400, 171.000], ["M9", 169.400, 172.600], ["M9", 169.400, 174.200], ["M9", 169.400, 175.800], ["M9", 169.400, 177.400], ["M9", 169.400, 179.000], ["M9", 169.400, 180.600], ["M9", 180.200, 267.800], ["M9", 180.200, 269.400], ["M9", 180.200, 271.000], ["M9", 180.200, 272.600], ["M9", 180.200, 274.200], ["M9", 180.200, 275.800], ["M9", 180.200, 277.400], ["M9", 180.200, 279.000], ["M9", 180.200, 280.600], ["M9", 174.800, 267.800], ["M9", 174.800, 269.400], ["M9", 174.800, 271.000], ["M9", 174.800, 272.600], ["M9", 174.800, 274.200], ["M9", 174.800, 275.800], ["M9", 174.800, 277.400], ["M9", 174.800, 279.000], ["M9", 174.800, 280.600], ["M9", 169.400, 267.800], ["M9", 169.400, 269.400], ["M9", 169.400, 271.000], ["M9", 169.400, 272.600], ["M9", 169.400, 274.200], ["M9", 169.400, 275.800], ["M9", 169.400, 277.400], ["M9", 169.400, 279.000], ["M9", 169.400, 280.600], ["M9", 228.800, 17.800], ["M9", 228.800, 19.400], ["M9", 228.800, 21.000], ["M9", 228.800, 22.600], ["M9", 228.800, 24.200], ["M9", 228.800, 25.800], ["M9", 228.800, 27.400], ["M9", 228.800, 29.000], ["M9", 228.800, 30.600], ["M9", 228.800, 32.200], ["M9", 223.400, 17.800], ["M9", 223.400, 19.400], ["M9", 223.400, 21.000], ["M9", 223.400, 22.600], ["M9", 223.400, 24.200], ["M9", 223.400, 25.800], ["M9", 223.400, 27.400], ["M9", 223.400, 29.000], ["M9", 223.400, 30.600], ["M9", 223.400, 32.200], ["M9", 218.000, 17.800], ["M9", 218.000, 19.400], ["M9", 218.000, 21.000], ["M9", 218.000, 22.600], ["M9", 218.000, 24.200], ["M9", 218.000, 25.800], ["M9", 218.000, 27.400], ["M9", 218.000, 29.000], ["M9", 218.000, 30.600], ["M9", 218.000, 32.200], ["M9", 228.800, 117.800], ["M9", 228.800, 119.400], ["M9", 228.800, 121.000], ["M9", 228.800, 122.600], ["M9", 228.800, 124.200], ["M9", 228.800, 125.800], ["M9", 228.800, 127.400], ["M9", 228.800, 129.000], ["M9", 228.800, 130.600], ["M9", 223.400, 117.800], ["M9", 223.400, 119.400], ["M9", 223.400, 121.000], ["M9", 223.400, 122.600], ["M9", 223.400, 124.200], ["M9", 223.400, 125.800], ["M9", 223.400, 127.400], ["M9", 223.400, 129.000], ["M9", 223.400, 130.600], ["M9", 218.000, 117.800], ["M9", 218.000, 119.400], ["M9", 218.000, 121.000], ["M9", 218.000, 122.600], ["M9", 218.000, 124.200], ["M9", 218.000, 125.800], ["M9", 218.000, 127.400], ["M9", 218.000, 129.000], ["M9", 218.000, 130.600], ["M9", 228.800, 217.800], ["M9", 228.800, 219.400], ["M9", 228.800, 221.000], ["M9", 228.800, 222.600], ["M9", 228.800, 224.200], ["M9", 228.800, 225.800], ["M9", 228.800, 227.400], ["M9", 228.800, 229.000], ["M9", 228.800, 230.600], ["M9", 223.400, 217.800], ["M9", 223.400, 219.400], ["M9", 223.400, 221.000], ["M9", 223.400, 222.600], ["M9", 223.400, 224.200], ["M9", 223.400, 225.800], ["M9", 223.400, 227.400], ["M9", 223.400, 229.000], ["M9", 223.400, 230.600], ["M9", 218.000, 217.800], ["M9", 218.000, 219.400], ["M9", 218.000, 221.000], ["M9", 218.000, 222.600], ["M9", 218.000, 224.200], ["M9", 218.000, 225.800], ["M9", 218.000, 227.400], ["M9", 218.000, 229.000], ["M9", 218.000, 230.600], ["M9", 228.800, 317.800], ["M9", 228.800, 319.400], ["M9", 228.800, 321.000], ["M9", 228.800, 322.600], ["M9", 228.800, 324.200], ["M9", 228.800, 325.800], ["M9", 228.800, 327.400], ["M9", 228.800, 329.000], ["M9", 228.800, 330.600], ["M9", 223.400, 317.800], ["M9", 223.400, 319.400], ["M9", 223.400, 321.000], ["M9", 223.400, 322.600], ["M9", 223.400, 324.200], ["M9", 223.400, 325.800], ["M9", 223.400, 327.400], ["M9", 223.400, 329.000], ["M9", 223.400, 330.600], ["M9", 218.000, 317.800], ["M9", 218.000, 319.400], ["M9", 218.000, 321.000], ["M9", 218.000, 322.600], ["M9", 218.000, 324.200], ["M9", 218.000, 325.800], ["M9", 218.000, 327.400], ["M9", 218.000, 329.000], ["M9", 218.000, 330.600], ["M9", 282.800, 67.800], ["M9", 282.800, 69.400], ["M9", 282.800, 71.000], ["M9", 282.800, 72.600], ["M9", 282.800, 74.200], ["M9", 282.800, 75.800], ["M9", 282.800, 77.400], ["M9", 282.800, 79.000], ["M9", 282.800, 80.600], ["M9", 282.800, 82.200], ["M9", 277.400, 67.800], ["M9", 277.400, 69.400], ["M9", 277.400, 71.000], ["M9", 277.400, 72.600], ["M9", 277.400, 74.200], ["M9", 277.400, 75.800], ["M9", 277.400, 77.400], ["M9", 277.400, 79.000], ["M9", 277.400, 80.600], ["M9", 277.400, 82.200], ["M9", 272.000, 67.800], ["M9", 272.000, 69.400], ["M9", 272.000, 71.000], ["M9", 272.000, 72.600], ["M9", 272.000, 74.200], ["M9", 272.000, 75.800], ["M9", 272.000, 77.400], ["M9", 272.000, 79.000], ["M9", 272.000, 80.600], ["M9", 272.000, 82.200], ["M9", 282.800, 167.800], ["M9", 282.800, 169.400], ["M9", 282.800, 171.000], ["M9", 282.800, 172.600], ["M9", 282.800, 174.200], ["M9", 282.800, 175.800], ["M9", 282.800, 177.400], ["M9", 282.800, 179.000], ["M9", 282.800, 180.600], ["M9", 277.400, 167.800], ["M9", 277.400, 169.400], ["M9", 277.400, 171.000], ["M9", 277.400, 172.600], ["M9", 277.400, 174.200], ["M9", 277.400, 175.800], ["M9", 277.400, 177.400], ["M9", 277.400, 179.000], ["M9", 277.400, 180.600], ["M9", 272.000, 167.800], ["M9", 272.000, 169.400], ["M9", 272.000, 171.000], ["M9", 272.000, 172.600], ["M9", 272.000, 174.200], ["M9", 272.000, 175.800], ["M9", 272.000, 177.400], ["M9", 272.000, 179.000], ["M9", 272.000, 180.600], ["M9", 282.800, 267.800], ["M9", 282.800, 269.400], ["M9", 282.800, 271.000], ["M9", 282.800, 272.600], ["M9", 282.800, 274.200], ["M9", 282.800, 275.800], ["M9", 282.800, 277.400], ["M9", 282.800, 279.000], ["M9", 282.800, 280.600], ["M9", 277.400, 267.800], ["M9", 277.400, 269.400], ["M9", 277.400, 271.000], ["M9", 277.400, 272.600], ["M9", 277.400, 274.200], ["M9", 277.400, 275.800], ["M9", 277.400, 277.400], ["M9", 277.400, 279.000], ["M9", 277.400, 280.600], ["M9", 272.000, 267.800], ["M9", 272.000, 269.400], ["M9", 272.000, 271.000], ["M9", 272.000, 272.600], ["M9", 272.000, 274.200], ["M9", 272.000, 275.800], ["M9", 272.000, 277.400], ["M9", 272.000, 279.000], ["M9", 272.000, 280.600], ["M9", 331.400, 17.800], ["M9", 331.400, 19.400], ["M9", 331.400, 21.000], ["M9", 331.400, 22.600], ["M9", 331.400, 24.200], ["M9", 331.400, 25.800], ["M9", 331.400, 27.400], ["M9", 331.400, 29.000], ["M9", 331.400, 30.600], ["M9", 331.400, 32.200], ["M9", 326.000, 17.800], ["M9", 326.000, 19.400], ["M9", 326.000, 21.000], ["M9", 326.000, 22.600], ["M9", 326.000, 24.200], ["M9", 326.000, 25.800], ["M9", 326.000, 27.400], ["M9", 326.000, 29.000], ["M9", 326.000, 30.600], ["M9", 326.000, 32.200], ["M9", 320.600, 17.800], ["M9", 320.600, 19.400], ["M9", 320.600, 21.000], ["M9", 320.600, 22.600], ["M9", 320.600, 24.200], ["M9", 320.600, 25.800], ["M9", 320.600, 27.400], ["M9", 320.600, 29.000], ["M9", 320.600, 30.600], ["M9", 320.600, 32.200], ["M9", 331.400, 117.800], ["M9", 331.400, 119.400], ["M9", 331.400, 121.000], ["M9", 331.400, 122.600], ["M9", 331.400, 124.200], ["M9", 331.400, 125.800], ["M9", 331.400, 127.400], ["M9", 331.400, 129.000], ["M9", 331.400, 130.600], ["M9", 326.000, 117.800], ["M9", 326.000, 119.400], ["M9", 326.000, 121.000], ["M9", 326.000, 122.600], ["M9", 326.000, 124.200], ["M9", 326.000, 125.800], ["M9", 326.000, 127.400], ["M9", 326.000, 129.000], ["M9", 326.000, 130.600], ["M9", 320.600, 117.800], ["M9", 320.600, 119.400], ["M9", 320.600, 121.000], ["M9", 320.600, 122.600], ["M9", 320.600, 124.200], ["M9", 320.600, 125.800], ["M9", 320.600, 127.400], ["M9", 320.600, 129.000], ["M9", 320.600, 130.600], ["M9", 331.400, 217.800], ["M9", 331.400, 219.400], ["M9", 331.400, 221.000], ["M9", 331.400, 222.600], ["M9", 331.400, 224.200], ["M9", 331.400, 225.800], ["M9", 331.400, 227.400], ["M9", 331.400, 229.000], ["M9", 331.400, 230.600], ["M9", 326.000, 217.800], ["M9", 326.000, 219.400], ["M9", 326.000, 221.000], ["M9", 326.000, 222.600], ["M9", 326.000, 224.200], ["M9", 326.000, 225.800], ["M9", 326.000, 227.400], ["M9", 326.000, 229.000], ["M9", 326.000, 230.600], ["M9", 320.600, 217.800], ["M9", 320.600, 219.400], ["M9", 320.600, 221.000], ["M9", 320.600, 222.600], ["M9", 320.600, 224.200], ["M9", 320.600, 225.800], ["M9", 320.600, 227.400], ["M9", 320.600, 229.000], ["M9", 320.600, 230.600], ["M9", 331.400, 317.800], ["M9", 331.400, 319.400], ["M9", 331.400, 321.000], ["M9", 331.400, 322.600], ["M9", 331.400, 324.200], ["M9", 331.400, 325.800], ["M9", 331.400, 327.400], ["M9", 331.400, 329.000], ["M9", 331.400, 330.600], ["M9", 326.000, 317.800], ["M9", 326.000, 319.400], ["M9", 326.000, 321.000], ["M9", 326.000, 322.600], ["M9", 326.000, 324.200], ["M9", 326.000, 325.800], ["M9", 326.000, 327.400], ["M9", 326.000, 329.000], ["M9", 326.000, 330.600], ["M9", 320.600, 317.800], ["M9", 320.600, 319.400], ["M9", 320.600, 321.000], ["M9", 320.600, 322.600], ["M9", 320.600, 324.200], ["M9", 320.600, 325.800], ["M9", 320.600, 327.400], ["M9", 320.600, 329.000], ["M9", 320.600, 330.600]]
