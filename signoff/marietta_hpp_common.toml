# Marietta-HPP sign-off: what every level shares. The release layout is
# signed off as marietta_hpp (140 MHz) and marietta_hpp_155 (155.52 MHz).
# Each level's file includes its grade's limits, this file, and the files and
# faults of its layout, and names its design file and its modes with the
# system period. A metal-only ECO adds levels of its own that include this
# file beside a [frozen] table.
patience = 3

[vars]
layout = "6_final"                 # -D layout=3_place judges the placed design
build = "build"                    # make signoff names its own build folder

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and stitched after global placement"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.write_gray", "u_fifo.read_gray"]
reason = "Gray pointers of the word FIFO, one bit changing per step; the write pointer through three flops, so that a line reset's jump reaches the read side only once the system flush holds it, and the read pointer through two"

[[crossing]]
scheme = "qualified"
from = ["u_fifo.g_entry[*].entry_word"]
to = ["u_fifo.read_word"]
reason = "FIFO words, read on sys_clk only after the write pointer that covers them has crossed"

[[crossing]]
scheme = "reset"
from = ["sys_rst_n", "line_rst_n"]
modes = ["func"]
reason = "each reset pin asserts its own domain's resets at once and is released through synchronizers; line_rst_n reaches the system flush only through a synchronizer, and sys_rst_n clears the line flush at once"

# POWER
# The chip's TopMetal2 straps feed the stripes only where they cross them.
# checks/supply_sources.py writes these points from the final DEF, and the
# current density check fails when they no longer lie there.
[power]
sources.VDD = [
    ["TopMetal1", 29.96, 76.95], ["TopMetal1", 29.96, 256.95], ["TopMetal1", 29.96, 436.95], ["TopMetal1", 29.96, 616.95], ["TopMetal1", 29.96, 796.95],
    ["TopMetal1", 119.72, 76.95], ["TopMetal1", 119.72, 256.95], ["TopMetal1", 119.72, 436.95], ["TopMetal1", 119.72, 616.95], ["TopMetal1", 119.72, 796.95],
    ["TopMetal1", 209.48, 76.95], ["TopMetal1", 209.48, 256.95], ["TopMetal1", 209.48, 436.95], ["TopMetal1", 209.48, 616.95], ["TopMetal1", 209.48, 796.95],
    ["TopMetal1", 299.24, 76.95], ["TopMetal1", 299.24, 256.95], ["TopMetal1", 299.24, 436.95], ["TopMetal1", 299.24, 616.95], ["TopMetal1", 299.24, 796.95],
    ["TopMetal1", 389.0, 76.95], ["TopMetal1", 389.0, 256.95], ["TopMetal1", 389.0, 436.95], ["TopMetal1", 389.0, 616.95], ["TopMetal1", 389.0, 796.95],
    ["TopMetal1", 478.76, 76.95], ["TopMetal1", 478.76, 256.95], ["TopMetal1", 478.76, 436.95], ["TopMetal1", 478.76, 616.95], ["TopMetal1", 478.76, 796.95],
    ["TopMetal1", 568.52, 76.95], ["TopMetal1", 568.52, 256.95], ["TopMetal1", 568.52, 436.95], ["TopMetal1", 568.52, 616.95], ["TopMetal1", 568.52, 796.95],
    ["TopMetal1", 658.28, 76.95], ["TopMetal1", 658.28, 256.95], ["TopMetal1", 658.28, 436.95], ["TopMetal1", 658.28, 616.95], ["TopMetal1", 658.28, 796.95],
    ["TopMetal1", 748.04, 76.95], ["TopMetal1", 748.04, 256.95], ["TopMetal1", 748.04, 436.95], ["TopMetal1", 748.04, 616.95], ["TopMetal1", 748.04, 796.95],
    ["TopMetal1", 837.8, 76.95], ["TopMetal1", 837.8, 256.95], ["TopMetal1", 837.8, 436.95], ["TopMetal1", 837.8, 616.95], ["TopMetal1", 837.8, 796.95],
    ["TopMetal1", 927.56, 76.95], ["TopMetal1", 927.56, 256.95], ["TopMetal1", 927.56, 436.95], ["TopMetal1", 927.56, 616.95], ["TopMetal1", 927.56, 796.95],
    ["TopMetal1", 1017.32, 76.95], ["TopMetal1", 1017.32, 256.95], ["TopMetal1", 1017.32, 436.95], ["TopMetal1", 1017.32, 616.95], ["TopMetal1", 1017.32, 796.95],
    ["TopMetal1", 1107.08, 76.95], ["TopMetal1", 1107.08, 256.95], ["TopMetal1", 1107.08, 436.95], ["TopMetal1", 1107.08, 616.95], ["TopMetal1", 1107.08, 796.95],
    ["TopMetal1", 1196.84, 76.95], ["TopMetal1", 1196.84, 256.95], ["TopMetal1", 1196.84, 436.95], ["TopMetal1", 1196.84, 616.95], ["TopMetal1", 1196.84, 796.95],
    ["TopMetal1", 1286.6, 76.95], ["TopMetal1", 1286.6, 256.95], ["TopMetal1", 1286.6, 436.95], ["TopMetal1", 1286.6, 616.95], ["TopMetal1", 1286.6, 796.95],
    ["TopMetal1", 1376.36, 76.95], ["TopMetal1", 1376.36, 256.95], ["TopMetal1", 1376.36, 436.95], ["TopMetal1", 1376.36, 616.95], ["TopMetal1", 1376.36, 796.95],
    ["TopMetal1", 1466.12, 76.95], ["TopMetal1", 1466.12, 256.95], ["TopMetal1", 1466.12, 436.95], ["TopMetal1", 1466.12, 616.95], ["TopMetal1", 1466.12, 796.95],
    ["TopMetal1", 1555.88, 76.95], ["TopMetal1", 1555.88, 256.95], ["TopMetal1", 1555.88, 436.95], ["TopMetal1", 1555.88, 616.95], ["TopMetal1", 1555.88, 796.95],
    ["TopMetal1", 1645.64, 76.95], ["TopMetal1", 1645.64, 256.95], ["TopMetal1", 1645.64, 436.95], ["TopMetal1", 1645.64, 616.95], ["TopMetal1", 1645.64, 796.95],
    ["TopMetal1", 1735.4, 76.95], ["TopMetal1", 1735.4, 256.95], ["TopMetal1", 1735.4, 436.95], ["TopMetal1", 1735.4, 616.95], ["TopMetal1", 1735.4, 796.95],
    ["TopMetal1", 1825.16, 76.95], ["TopMetal1", 1825.16, 256.95], ["TopMetal1", 1825.16, 436.95], ["TopMetal1", 1825.16, 616.95], ["TopMetal1", 1825.16, 796.95],
    ["TopMetal1", 1914.92, 76.95], ["TopMetal1", 1914.92, 256.95], ["TopMetal1", 1914.92, 436.95], ["TopMetal1", 1914.92, 616.95], ["TopMetal1", 1914.92, 796.95],
    ["TopMetal1", 2004.68, 76.95], ["TopMetal1", 2004.68, 256.95], ["TopMetal1", 2004.68, 436.95], ["TopMetal1", 2004.68, 616.95], ["TopMetal1", 2004.68, 796.95],
    ["TopMetal1", 2094.44, 76.95], ["TopMetal1", 2094.44, 256.95], ["TopMetal1", 2094.44, 436.95], ["TopMetal1", 2094.44, 616.95], ["TopMetal1", 2094.44, 796.95],
    ["TopMetal1", 2184.2, 76.95], ["TopMetal1", 2184.2, 256.95], ["TopMetal1", 2184.2, 436.95], ["TopMetal1", 2184.2, 616.95], ["TopMetal1", 2184.2, 796.95],
    ["TopMetal1", 2273.96, 76.95], ["TopMetal1", 2273.96, 256.95], ["TopMetal1", 2273.96, 436.95], ["TopMetal1", 2273.96, 616.95], ["TopMetal1", 2273.96, 796.95],
    ["TopMetal1", 2363.72, 76.95], ["TopMetal1", 2363.72, 256.95], ["TopMetal1", 2363.72, 436.95], ["TopMetal1", 2363.72, 616.95], ["TopMetal1", 2363.72, 796.95],
    ["TopMetal1", 2453.48, 76.95], ["TopMetal1", 2453.48, 256.95], ["TopMetal1", 2453.48, 436.95], ["TopMetal1", 2453.48, 616.95], ["TopMetal1", 2453.48, 796.95],
    ["TopMetal1", 2543.24, 76.95], ["TopMetal1", 2543.24, 256.95], ["TopMetal1", 2543.24, 436.95], ["TopMetal1", 2543.24, 616.95], ["TopMetal1", 2543.24, 796.95],
    ["TopMetal1", 2633.0, 76.95], ["TopMetal1", 2633.0, 256.95], ["TopMetal1", 2633.0, 436.95], ["TopMetal1", 2633.0, 616.95], ["TopMetal1", 2633.0, 796.95],
    ["TopMetal1", 2722.76, 76.95], ["TopMetal1", 2722.76, 256.95], ["TopMetal1", 2722.76, 436.95], ["TopMetal1", 2722.76, 616.95], ["TopMetal1", 2722.76, 796.95],
    ["TopMetal1", 2812.52, 76.95], ["TopMetal1", 2812.52, 256.95], ["TopMetal1", 2812.52, 436.95], ["TopMetal1", 2812.52, 616.95], ["TopMetal1", 2812.52, 796.95],
    ["TopMetal1", 2902.28, 76.95], ["TopMetal1", 2902.28, 256.95], ["TopMetal1", 2902.28, 436.95], ["TopMetal1", 2902.28, 616.95], ["TopMetal1", 2902.28, 796.95],
    ["TopMetal1", 2992.04, 76.95], ["TopMetal1", 2992.04, 256.95], ["TopMetal1", 2992.04, 436.95], ["TopMetal1", 2992.04, 616.95], ["TopMetal1", 2992.04, 796.95],
    ["TopMetal1", 3081.8, 76.95], ["TopMetal1", 3081.8, 256.95], ["TopMetal1", 3081.8, 436.95], ["TopMetal1", 3081.8, 616.95], ["TopMetal1", 3081.8, 796.95],
    ["TopMetal1", 3171.56, 76.95], ["TopMetal1", 3171.56, 256.95], ["TopMetal1", 3171.56, 436.95], ["TopMetal1", 3171.56, 616.95], ["TopMetal1", 3171.56, 796.95],
    ["TopMetal1", 3261.32, 76.95], ["TopMetal1", 3261.32, 256.95], ["TopMetal1", 3261.32, 436.95], ["TopMetal1", 3261.32, 616.95], ["TopMetal1", 3261.32, 796.95],
    ["TopMetal1", 3351.08, 76.95], ["TopMetal1", 3351.08, 256.95], ["TopMetal1", 3351.08, 436.95], ["TopMetal1", 3351.08, 616.95], ["TopMetal1", 3351.08, 796.95],
    ["TopMetal1", 3440.84, 76.95], ["TopMetal1", 3440.84, 256.95], ["TopMetal1", 3440.84, 436.95], ["TopMetal1", 3440.84, 616.95], ["TopMetal1", 3440.84, 796.95],
    ["TopMetal1", 3530.6, 76.95], ["TopMetal1", 3530.6, 256.95], ["TopMetal1", 3530.6, 436.95], ["TopMetal1", 3530.6, 616.95], ["TopMetal1", 3530.6, 796.95],
    ["TopMetal1", 3620.36, 76.95], ["TopMetal1", 3620.36, 256.95], ["TopMetal1", 3620.36, 436.95], ["TopMetal1", 3620.36, 616.95], ["TopMetal1", 3620.36, 796.95],
    ["TopMetal1", 3710.12, 76.95], ["TopMetal1", 3710.12, 256.95], ["TopMetal1", 3710.12, 436.95], ["TopMetal1", 3710.12, 616.95], ["TopMetal1", 3710.12, 796.95],
]
sources.VSS = [
    ["TopMetal1", 42.16, 166.95], ["TopMetal1", 42.16, 346.95], ["TopMetal1", 42.16, 526.95], ["TopMetal1", 42.16, 706.95], ["TopMetal1", 42.16, 886.95],
    ["TopMetal1", 131.92, 166.95], ["TopMetal1", 131.92, 346.95], ["TopMetal1", 131.92, 526.95], ["TopMetal1", 131.92, 706.95], ["TopMetal1", 131.92, 886.95],
    ["TopMetal1", 221.68, 166.95], ["TopMetal1", 221.68, 346.95], ["TopMetal1", 221.68, 526.95], ["TopMetal1", 221.68, 706.95], ["TopMetal1", 221.68, 886.95],
    ["TopMetal1", 311.44, 166.95], ["TopMetal1", 311.44, 346.95], ["TopMetal1", 311.44, 526.95], ["TopMetal1", 311.44, 706.95], ["TopMetal1", 311.44, 886.95],
    ["TopMetal1", 401.2, 166.95], ["TopMetal1", 401.2, 346.95], ["TopMetal1", 401.2, 526.95], ["TopMetal1", 401.2, 706.95], ["TopMetal1", 401.2, 886.95],
    ["TopMetal1", 490.96, 166.95], ["TopMetal1", 490.96, 346.95], ["TopMetal1", 490.96, 526.95], ["TopMetal1", 490.96, 706.95], ["TopMetal1", 490.96, 886.95],
    ["TopMetal1", 580.72, 166.95], ["TopMetal1", 580.72, 346.95], ["TopMetal1", 580.72, 526.95], ["TopMetal1", 580.72, 706.95], ["TopMetal1", 580.72, 886.95],
    ["TopMetal1", 670.48, 166.95], ["TopMetal1", 670.48, 346.95], ["TopMetal1", 670.48, 526.95], ["TopMetal1", 670.48, 706.95], ["TopMetal1", 670.48, 886.95],
    ["TopMetal1", 760.24, 166.95], ["TopMetal1", 760.24, 346.95], ["TopMetal1", 760.24, 526.95], ["TopMetal1", 760.24, 706.95], ["TopMetal1", 760.24, 886.95],
    ["TopMetal1", 850.0, 166.95], ["TopMetal1", 850.0, 346.95], ["TopMetal1", 850.0, 526.95], ["TopMetal1", 850.0, 706.95], ["TopMetal1", 850.0, 886.95],
    ["TopMetal1", 939.76, 166.95], ["TopMetal1", 939.76, 346.95], ["TopMetal1", 939.76, 526.95], ["TopMetal1", 939.76, 706.95], ["TopMetal1", 939.76, 886.95],
    ["TopMetal1", 1029.52, 166.95], ["TopMetal1", 1029.52, 346.95], ["TopMetal1", 1029.52, 526.95], ["TopMetal1", 1029.52, 706.95], ["TopMetal1", 1029.52, 886.95],
    ["TopMetal1", 1119.28, 166.95], ["TopMetal1", 1119.28, 346.95], ["TopMetal1", 1119.28, 526.95], ["TopMetal1", 1119.28, 706.95], ["TopMetal1", 1119.28, 886.95],
    ["TopMetal1", 1209.04, 166.95], ["TopMetal1", 1209.04, 346.95], ["TopMetal1", 1209.04, 526.95], ["TopMetal1", 1209.04, 706.95], ["TopMetal1", 1209.04, 886.95],
    ["TopMetal1", 1298.8, 166.95], ["TopMetal1", 1298.8, 346.95], ["TopMetal1", 1298.8, 526.95], ["TopMetal1", 1298.8, 706.95], ["TopMetal1", 1298.8, 886.95],
    ["TopMetal1", 1388.56, 166.95], ["TopMetal1", 1388.56, 346.95], ["TopMetal1", 1388.56, 526.95], ["TopMetal1", 1388.56, 706.95], ["TopMetal1", 1388.56, 886.95],
    ["TopMetal1", 1478.32, 166.95], ["TopMetal1", 1478.32, 346.95], ["TopMetal1", 1478.32, 526.95], ["TopMetal1", 1478.32, 706.95], ["TopMetal1", 1478.32, 886.95],
    ["TopMetal1", 1568.08, 166.95], ["TopMetal1", 1568.08, 346.95], ["TopMetal1", 1568.08, 526.95], ["TopMetal1", 1568.08, 706.95], ["TopMetal1", 1568.08, 886.95],
    ["TopMetal1", 1657.84, 166.95], ["TopMetal1", 1657.84, 346.95], ["TopMetal1", 1657.84, 526.95], ["TopMetal1", 1657.84, 706.95], ["TopMetal1", 1657.84, 886.95],
    ["TopMetal1", 1747.6, 166.95], ["TopMetal1", 1747.6, 346.95], ["TopMetal1", 1747.6, 526.95], ["TopMetal1", 1747.6, 706.95], ["TopMetal1", 1747.6, 886.95],
    ["TopMetal1", 1837.36, 166.95], ["TopMetal1", 1837.36, 346.95], ["TopMetal1", 1837.36, 526.95], ["TopMetal1", 1837.36, 706.95], ["TopMetal1", 1837.36, 886.95],
    ["TopMetal1", 1927.12, 166.95], ["TopMetal1", 1927.12, 346.95], ["TopMetal1", 1927.12, 526.95], ["TopMetal1", 1927.12, 706.95], ["TopMetal1", 1927.12, 886.95],
    ["TopMetal1", 2016.88, 166.95], ["TopMetal1", 2016.88, 346.95], ["TopMetal1", 2016.88, 526.95], ["TopMetal1", 2016.88, 706.95], ["TopMetal1", 2016.88, 886.95],
    ["TopMetal1", 2106.64, 166.95], ["TopMetal1", 2106.64, 346.95], ["TopMetal1", 2106.64, 526.95], ["TopMetal1", 2106.64, 706.95], ["TopMetal1", 2106.64, 886.95],
    ["TopMetal1", 2196.4, 166.95], ["TopMetal1", 2196.4, 346.95], ["TopMetal1", 2196.4, 526.95], ["TopMetal1", 2196.4, 706.95], ["TopMetal1", 2196.4, 886.95],
    ["TopMetal1", 2286.16, 166.95], ["TopMetal1", 2286.16, 346.95], ["TopMetal1", 2286.16, 526.95], ["TopMetal1", 2286.16, 706.95], ["TopMetal1", 2286.16, 886.95],
    ["TopMetal1", 2375.92, 166.95], ["TopMetal1", 2375.92, 346.95], ["TopMetal1", 2375.92, 526.95], ["TopMetal1", 2375.92, 706.95], ["TopMetal1", 2375.92, 886.95],
    ["TopMetal1", 2465.68, 166.95], ["TopMetal1", 2465.68, 346.95], ["TopMetal1", 2465.68, 526.95], ["TopMetal1", 2465.68, 706.95], ["TopMetal1", 2465.68, 886.95],
    ["TopMetal1", 2555.44, 166.95], ["TopMetal1", 2555.44, 346.95], ["TopMetal1", 2555.44, 526.95], ["TopMetal1", 2555.44, 706.95], ["TopMetal1", 2555.44, 886.95],
    ["TopMetal1", 2645.2, 166.95], ["TopMetal1", 2645.2, 346.95], ["TopMetal1", 2645.2, 526.95], ["TopMetal1", 2645.2, 706.95], ["TopMetal1", 2645.2, 886.95],
    ["TopMetal1", 2734.96, 166.95], ["TopMetal1", 2734.96, 346.95], ["TopMetal1", 2734.96, 526.95], ["TopMetal1", 2734.96, 706.95], ["TopMetal1", 2734.96, 886.95],
    ["TopMetal1", 2824.72, 166.95], ["TopMetal1", 2824.72, 346.95], ["TopMetal1", 2824.72, 526.95], ["TopMetal1", 2824.72, 706.95], ["TopMetal1", 2824.72, 886.95],
    ["TopMetal1", 2914.48, 166.95], ["TopMetal1", 2914.48, 346.95], ["TopMetal1", 2914.48, 526.95], ["TopMetal1", 2914.48, 706.95], ["TopMetal1", 2914.48, 886.95],
    ["TopMetal1", 3004.24, 166.95], ["TopMetal1", 3004.24, 346.95], ["TopMetal1", 3004.24, 526.95], ["TopMetal1", 3004.24, 706.95], ["TopMetal1", 3004.24, 886.95],
    ["TopMetal1", 3094.0, 166.95], ["TopMetal1", 3094.0, 346.95], ["TopMetal1", 3094.0, 526.95], ["TopMetal1", 3094.0, 706.95], ["TopMetal1", 3094.0, 886.95],
    ["TopMetal1", 3183.76, 166.95], ["TopMetal1", 3183.76, 346.95], ["TopMetal1", 3183.76, 526.95], ["TopMetal1", 3183.76, 706.95], ["TopMetal1", 3183.76, 886.95],
    ["TopMetal1", 3273.52, 166.95], ["TopMetal1", 3273.52, 346.95], ["TopMetal1", 3273.52, 526.95], ["TopMetal1", 3273.52, 706.95], ["TopMetal1", 3273.52, 886.95],
    ["TopMetal1", 3363.28, 166.95], ["TopMetal1", 3363.28, 346.95], ["TopMetal1", 3363.28, 526.95], ["TopMetal1", 3363.28, 706.95], ["TopMetal1", 3363.28, 886.95],
    ["TopMetal1", 3453.04, 166.95], ["TopMetal1", 3453.04, 346.95], ["TopMetal1", 3453.04, 526.95], ["TopMetal1", 3453.04, 706.95], ["TopMetal1", 3453.04, 886.95],
    ["TopMetal1", 3542.8, 166.95], ["TopMetal1", 3542.8, 346.95], ["TopMetal1", 3542.8, 526.95], ["TopMetal1", 3542.8, 706.95], ["TopMetal1", 3542.8, 886.95],
    ["TopMetal1", 3632.56, 166.95], ["TopMetal1", 3632.56, 346.95], ["TopMetal1", 3632.56, 526.95], ["TopMetal1", 3632.56, 706.95], ["TopMetal1", 3632.56, 886.95],
    ["TopMetal1", 3722.32, 166.95], ["TopMetal1", 3722.32, 346.95], ["TopMetal1", 3722.32, 526.95], ["TopMetal1", 3722.32, 706.95], ["TopMetal1", 3722.32, 886.95],
]
