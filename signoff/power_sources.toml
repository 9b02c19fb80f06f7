# Written by scripts/power_sources.py from the floorplan's supply_feeds.csv; do not edit.
# The chip's TopMetal2 grid crosses the block's TopMetal1 straps every 200 um along each strap.
[power]
sources.VDD = [["TopMetal1", 2201.840, 798.670], ["TopMetal1", 2201.840, 1925.110], ["TopMetal1", 2635.080, 107.340], ["TopMetal1", 2635.080, 307.340], ["TopMetal1", 2635.080, 507.340], ["TopMetal1", 2635.080, 707.340], ["TopMetal1", 2635.080, 907.340], ["TopMetal1", 2635.080, 1107.340], ["TopMetal1", 2635.080, 1307.340], ["TopMetal1", 2635.080, 1507.340], ["TopMetal1", 2635.080, 1707.340], ["TopMetal1", 2635.080, 1907.340], ["TopMetal1", 2535.080, 107.340], ["TopMetal1", 2535.080, 307.340], ["TopMetal1", 2535.080, 507.340], ["TopMetal1", 2535.080, 707.340], ["TopMetal1", 2535.080, 907.340], ["TopMetal1", 2535.080, 1107.340], ["TopMetal1", 2535.080, 1307.340], ["TopMetal1", 2535.080, 1507.340], ["TopMetal1", 2535.080, 1707.340], ["TopMetal1", 2535.080, 1907.340], ["TopMetal1", 2435.080, 107.340], ["TopMetal1", 2435.080, 307.340], ["TopMetal1", 2435.080, 507.340], ["TopMetal1", 2435.080, 707.340], ["TopMetal1", 2435.080, 907.340], ["TopMetal1", 2435.080, 1107.340], ["TopMetal1", 2435.080, 1307.340], ["TopMetal1", 2435.080, 1507.340], ["TopMetal1", 2435.080, 1707.340], ["TopMetal1", 2435.080, 1907.340], ["TopMetal1", 2335.080, 107.340], ["TopMetal1", 2335.080, 307.340], ["TopMetal1", 2335.080, 507.340], ["TopMetal1", 2335.080, 707.340], ["TopMetal1", 2335.080, 907.340], ["TopMetal1", 2335.080, 1107.340], ["TopMetal1", 2335.080, 1307.340], ["TopMetal1", 2335.080, 1507.340], ["TopMetal1", 2335.080, 1707.340], ["TopMetal1", 2335.080, 1907.340], ["TopMetal1", 2235.080, 107.340], ["TopMetal1", 2235.080, 307.340], ["TopMetal1", 2235.080, 507.340], ["TopMetal1", 2235.080, 707.340], ["TopMetal1", 2235.080, 907.340], ["TopMetal1", 2235.080, 1107.340], ["TopMetal1", 2235.080, 1307.340], ["TopMetal1", 2235.080, 1507.340], ["TopMetal1", 2235.080, 1707.340], ["TopMetal1", 2235.080, 1907.340], ["TopMetal1", 2135.080, 107.340], ["TopMetal1", 2135.080, 307.340], ["TopMetal1", 2135.080, 507.340], ["TopMetal1", 2135.080, 707.340], ["TopMetal1", 2135.080, 907.340], ["TopMetal1", 2135.080, 1107.340], ["TopMetal1", 2135.080, 1307.340], ["TopMetal1", 2135.080, 1507.340], ["TopMetal1", 2135.080, 1707.340], ["TopMetal1", 2135.080, 1907.340], ["TopMetal1", 2035.080, 107.340], ["TopMetal1", 2035.080, 307.340], ["TopMetal1", 2035.080, 507.340], ["TopMetal1", 2035.080, 707.340], ["TopMetal1", 2035.080, 907.340], ["TopMetal1", 2035.080, 1107.340], ["TopMetal1", 2035.080, 1307.340], ["TopMetal1", 2035.080, 1507.340], ["TopMetal1", 2035.080, 1707.340], ["TopMetal1", 2035.080, 1907.340], ["TopMetal1", 1935.080, 107.340], ["TopMetal1", 1935.080, 307.340], ["TopMetal1", 1935.080, 507.340], ["TopMetal1", 1935.080, 707.340], ["TopMetal1", 1935.080, 907.340], ["TopMetal1", 1935.080, 1107.340], ["TopMetal1", 1935.080, 1307.340], ["TopMetal1", 1935.080, 1507.340], ["TopMetal1", 1935.080, 1707.340], ["TopMetal1", 1935.080, 1907.340], ["TopMetal1", 1835.080, 107.340], ["TopMetal1", 1835.080, 307.340], ["TopMetal1", 1835.080, 507.340], ["TopMetal1", 1835.080, 707.340], ["TopMetal1", 1835.080, 907.340], ["TopMetal1", 1835.080, 1107.340], ["TopMetal1", 1835.080, 1307.340], ["TopMetal1", 1835.080, 1507.340], ["TopMetal1", 1835.080, 1707.340], ["TopMetal1", 1835.080, 1907.340], ["TopMetal1", 1735.080, 107.340], ["TopMetal1", 1735.080, 307.340], ["TopMetal1", 1735.080, 507.340], ["TopMetal1", 1735.080, 707.340], ["TopMetal1", 1735.080, 907.340], ["TopMetal1", 1735.080, 1107.340], ["TopMetal1", 1735.080, 1307.340], ["TopMetal1", 1735.080, 1507.340], ["TopMetal1", 1735.080, 1707.340], ["TopMetal1", 1735.080, 1907.340], ["TopMetal1", 1635.080, 107.340], ["TopMetal1", 1635.080, 307.340], ["TopMetal1", 1635.080, 507.340], ["TopMetal1", 1635.080, 707.340], ["TopMetal1", 1635.080, 907.340], ["TopMetal1", 1635.080, 1107.340], ["TopMetal1", 1635.080, 1307.340], ["TopMetal1", 1635.080, 1507.340], ["TopMetal1", 1635.080, 1707.340], ["TopMetal1", 1635.080, 1907.340], ["TopMetal1", 1535.080, 107.340], ["TopMetal1", 1535.080, 307.340], ["TopMetal1", 1535.080, 507.340], ["TopMetal1", 1535.080, 707.340], ["TopMetal1", 1535.080, 907.340], ["TopMetal1", 1535.080, 1107.340], ["TopMetal1", 1535.080, 1307.340], ["TopMetal1", 1535.080, 1507.340], ["TopMetal1", 1535.080, 1707.340], ["TopMetal1", 1535.080, 1907.340], ["TopMetal1", 1435.080, 107.340], ["TopMetal1", 1435.080, 307.340], ["TopMetal1", 1435.080, 507.340], ["TopMetal1", 1435.080, 707.340], ["TopMetal1", 1435.080, 907.340], ["TopMetal1", 1435.080, 1107.340], ["TopMetal1", 1435.080, 1307.340], ["TopMetal1", 1435.080, 1507.340], ["TopMetal1", 1435.080, 1707.340], ["TopMetal1", 1435.080, 1907.340], ["TopMetal1", 1335.080, 107.340], ["TopMetal1", 1335.080, 307.340], ["TopMetal1", 1335.080, 507.340], ["TopMetal1", 1335.080, 707.340], ["TopMetal1", 1335.080, 907.340], ["TopMetal1", 1335.080, 1107.340], ["TopMetal1", 1335.080, 1307.340], ["TopMetal1", 1335.080, 1507.340], ["TopMetal1", 1335.080, 1707.340], ["TopMetal1", 1335.080, 1907.340], ["TopMetal1", 1235.080, 107.340], ["TopMetal1", 1235.080, 307.340], ["TopMetal1", 1235.080, 507.340], ["TopMetal1", 1235.080, 707.340], ["TopMetal1", 1235.080, 907.340], ["TopMetal1", 1235.080, 1107.340], ["TopMetal1", 1235.080, 1307.340], ["TopMetal1", 1235.080, 1507.340], ["TopMetal1", 1235.080, 1707.340], ["TopMetal1", 1235.080, 1907.340], ["TopMetal1", 1135.080, 107.340], ["TopMetal1", 1135.080, 307.340], ["TopMetal1", 1135.080, 507.340], ["TopMetal1", 1135.080, 707.340], ["TopMetal1", 1135.080, 907.340], ["TopMetal1", 1135.080, 1107.340], ["TopMetal1", 1135.080, 1307.340], ["TopMetal1", 1135.080, 1507.340], ["TopMetal1", 1135.080, 1707.340], ["TopMetal1", 1135.080, 1907.340], ["TopMetal1", 1035.080, 107.340], ["TopMetal1", 1035.080, 307.340], ["TopMetal1", 1035.080, 507.340], ["TopMetal1", 1035.080, 707.340], ["TopMetal1", 1035.080, 907.340], ["TopMetal1", 1035.080, 1107.340], ["TopMetal1", 1035.080, 1307.340], ["TopMetal1", 1035.080, 1507.340], ["TopMetal1", 1035.080, 1707.340], ["TopMetal1", 1035.080, 1907.340], ["TopMetal1", 935.080, 107.340], ["TopMetal1", 935.080, 307.340], ["TopMetal1", 935.080, 507.340], ["TopMetal1", 935.080, 707.340], ["TopMetal1", 935.080, 907.340], ["TopMetal1", 935.080, 1107.340], ["TopMetal1", 935.080, 1307.340], ["TopMetal1", 935.080, 1507.340], ["TopMetal1", 935.080, 1707.340], ["TopMetal1", 935.080, 1907.340], ["TopMetal1", 835.080, 107.340], ["TopMetal1", 835.080, 307.340], ["TopMetal1", 835.080, 507.340], ["TopMetal1", 835.080, 707.340], ["TopMetal1", 835.080, 907.340], ["TopMetal1", 835.080, 1107.340], ["TopMetal1", 835.080, 1307.340], ["TopMetal1", 835.080, 1507.340], ["TopMetal1", 835.080, 1707.340], ["TopMetal1", 835.080, 1907.340], ["TopMetal1", 735.080, 107.340], ["TopMetal1", 735.080, 307.340], ["TopMetal1", 735.080, 507.340], ["TopMetal1", 735.080, 707.340], ["TopMetal1", 735.080, 907.340], ["TopMetal1", 735.080, 1107.340], ["TopMetal1", 735.080, 1307.340], ["TopMetal1", 735.080, 1507.340], ["TopMetal1", 735.080, 1707.340], ["TopMetal1", 735.080, 1907.340], ["TopMetal1", 635.080, 107.340], ["TopMetal1", 635.080, 307.340], ["TopMetal1", 635.080, 507.340], ["TopMetal1", 635.080, 707.340], ["TopMetal1", 635.080, 907.340], ["TopMetal1", 635.080, 1107.340], ["TopMetal1", 635.080, 1307.340], ["TopMetal1", 635.080, 1507.340], ["TopMetal1", 635.080, 1707.340], ["TopMetal1", 635.080, 1907.340], ["TopMetal1", 535.080, 107.340], ["TopMetal1", 535.080, 307.340], ["TopMetal1", 535.080, 507.340], ["TopMetal1", 535.080, 707.340], ["TopMetal1", 535.080, 907.340], ["TopMetal1", 535.080, 1107.340], ["TopMetal1", 535.080, 1307.340], ["TopMetal1", 535.080, 1507.340], ["TopMetal1", 535.080, 1707.340], ["TopMetal1", 535.080, 1907.340], ["TopMetal1", 435.080, 107.340], ["TopMetal1", 435.080, 307.340], ["TopMetal1", 435.080, 507.340], ["TopMetal1", 435.080, 707.340], ["TopMetal1", 435.080, 907.340], ["TopMetal1", 435.080, 1107.340], ["TopMetal1", 435.080, 1307.340], ["TopMetal1", 435.080, 1507.340], ["TopMetal1", 435.080, 1707.340], ["TopMetal1", 435.080, 1907.340], ["TopMetal1", 335.080, 107.340], ["TopMetal1", 335.080, 307.340], ["TopMetal1", 335.080, 507.340], ["TopMetal1", 335.080, 707.340], ["TopMetal1", 335.080, 907.340], ["TopMetal1", 335.080, 1107.340], ["TopMetal1", 335.080, 1307.340], ["TopMetal1", 335.080, 1507.340], ["TopMetal1", 335.080, 1707.340], ["TopMetal1", 335.080, 1907.340], ["TopMetal1", 235.080, 107.340], ["TopMetal1", 235.080, 307.340], ["TopMetal1", 235.080, 507.340], ["TopMetal1", 235.080, 707.340], ["TopMetal1", 235.080, 907.340], ["TopMetal1", 235.080, 1107.340], ["TopMetal1", 235.080, 1307.340], ["TopMetal1", 235.080, 1507.340], ["TopMetal1", 235.080, 1707.340], ["TopMetal1", 235.080, 1907.340], ["TopMetal1", 135.080, 107.340], ["TopMetal1", 135.080, 307.340], ["TopMetal1", 135.080, 507.340], ["TopMetal1", 135.080, 707.340], ["TopMetal1", 135.080, 907.340], ["TopMetal1", 135.080, 1107.340], ["TopMetal1", 135.080, 1307.340], ["TopMetal1", 135.080, 1507.340], ["TopMetal1", 135.080, 1707.340], ["TopMetal1", 135.080, 1907.340], ["TopMetal1", 35.080, 107.340], ["TopMetal1", 35.080, 307.340], ["TopMetal1", 35.080, 507.340], ["TopMetal1", 35.080, 707.340], ["TopMetal1", 35.080, 907.340], ["TopMetal1", 35.080, 1107.340], ["TopMetal1", 35.080, 1307.340], ["TopMetal1", 35.080, 1507.340], ["TopMetal1", 35.080, 1707.340], ["TopMetal1", 35.080, 1907.340]]
sources.VSS = [["TopMetal1", 459.920, 1921.330], ["TopMetal1", 459.920, 794.890], ["TopMetal1", 2585.080, 106.930], ["TopMetal1", 2585.080, 306.930], ["TopMetal1", 2585.080, 506.930], ["TopMetal1", 2585.080, 706.930], ["TopMetal1", 2585.080, 906.930], ["TopMetal1", 2585.080, 1106.930], ["TopMetal1", 2585.080, 1306.930], ["TopMetal1", 2585.080, 1506.930], ["TopMetal1", 2585.080, 1706.930], ["TopMetal1", 2585.080, 1906.930], ["TopMetal1", 2485.080, 106.930], ["TopMetal1", 2485.080, 306.930], ["TopMetal1", 2485.080, 506.930], ["TopMetal1", 2485.080, 706.930], ["TopMetal1", 2485.080, 906.930], ["TopMetal1", 2485.080, 1106.930], ["TopMetal1", 2485.080, 1306.930], ["TopMetal1", 2485.080, 1506.930], ["TopMetal1", 2485.080, 1706.930], ["TopMetal1", 2485.080, 1906.930], ["TopMetal1", 2385.080, 106.930], ["TopMetal1", 2385.080, 306.930], ["TopMetal1", 2385.080, 506.930], ["TopMetal1", 2385.080, 706.930], ["TopMetal1", 2385.080, 906.930], ["TopMetal1", 2385.080, 1106.930], ["TopMetal1", 2385.080, 1306.930], ["TopMetal1", 2385.080, 1506.930], ["TopMetal1", 2385.080, 1706.930], ["TopMetal1", 2385.080, 1906.930], ["TopMetal1", 2285.080, 106.930], ["TopMetal1", 2285.080, 306.930], ["TopMetal1", 2285.080, 506.930], ["TopMetal1", 2285.080, 706.930], ["TopMetal1", 2285.080, 906.930], ["TopMetal1", 2285.080, 1106.930], ["TopMetal1", 2285.080, 1306.930], ["TopMetal1", 2285.080, 1506.930], ["TopMetal1", 2285.080, 1706.930], ["TopMetal1", 2285.080, 1906.930], ["TopMetal1", 2185.080, 106.930], ["TopMetal1", 2185.080, 306.930], ["TopMetal1", 2185.080, 506.930], ["TopMetal1", 2185.080, 706.930], ["TopMetal1", 2185.080, 906.930], ["TopMetal1", 2185.080, 1106.930], ["TopMetal1", 2185.080, 1306.930], ["TopMetal1", 2185.080, 1506.930], ["TopMetal1", 2185.080, 1706.930], ["TopMetal1", 2185.080, 1906.930], ["TopMetal1", 2085.080, 106.930], ["TopMetal1", 2085.080, 306.930], ["TopMetal1", 2085.080, 506.930], ["TopMetal1", 2085.080, 706.930], ["TopMetal1", 2085.080, 906.930], ["TopMetal1", 2085.080, 1106.930], ["TopMetal1", 2085.080, 1306.930], ["TopMetal1", 2085.080, 1506.930], ["TopMetal1", 2085.080, 1706.930], ["TopMetal1", 2085.080, 1906.930], ["TopMetal1", 1985.080, 106.930], ["TopMetal1", 1985.080, 306.930], ["TopMetal1", 1985.080, 506.930], ["TopMetal1", 1985.080, 706.930], ["TopMetal1", 1985.080, 906.930], ["TopMetal1", 1985.080, 1106.930], ["TopMetal1", 1985.080, 1306.930], ["TopMetal1", 1985.080, 1506.930], ["TopMetal1", 1985.080, 1706.930], ["TopMetal1", 1985.080, 1906.930], ["TopMetal1", 1885.080, 106.930], ["TopMetal1", 1885.080, 306.930], ["TopMetal1", 1885.080, 506.930], ["TopMetal1", 1885.080, 706.930], ["TopMetal1", 1885.080, 906.930], ["TopMetal1", 1885.080, 1106.930], ["TopMetal1", 1885.080, 1306.930], ["TopMetal1", 1885.080, 1506.930], ["TopMetal1", 1885.080, 1706.930], ["TopMetal1", 1885.080, 1906.930], ["TopMetal1", 1785.080, 106.930], ["TopMetal1", 1785.080, 306.930], ["TopMetal1", 1785.080, 506.930], ["TopMetal1", 1785.080, 706.930], ["TopMetal1", 1785.080, 906.930], ["TopMetal1", 1785.080, 1106.930], ["TopMetal1", 1785.080, 1306.930], ["TopMetal1", 1785.080, 1506.930], ["TopMetal1", 1785.080, 1706.930], ["TopMetal1", 1785.080, 1906.930], ["TopMetal1", 1685.080, 106.930], ["TopMetal1", 1685.080, 306.930], ["TopMetal1", 1685.080, 506.930], ["TopMetal1", 1685.080, 706.930], ["TopMetal1", 1685.080, 906.930], ["TopMetal1", 1685.080, 1106.930], ["TopMetal1", 1685.080, 1306.930], ["TopMetal1", 1685.080, 1506.930], ["TopMetal1", 1685.080, 1706.930], ["TopMetal1", 1685.080, 1906.930], ["TopMetal1", 1585.080, 106.930], ["TopMetal1", 1585.080, 306.930], ["TopMetal1", 1585.080, 506.930], ["TopMetal1", 1585.080, 706.930], ["TopMetal1", 1585.080, 906.930], ["TopMetal1", 1585.080, 1106.930], ["TopMetal1", 1585.080, 1306.930], ["TopMetal1", 1585.080, 1506.930], ["TopMetal1", 1585.080, 1706.930], ["TopMetal1", 1585.080, 1906.930], ["TopMetal1", 1485.080, 106.930], ["TopMetal1", 1485.080, 306.930], ["TopMetal1", 1485.080, 506.930], ["TopMetal1", 1485.080, 706.930], ["TopMetal1", 1485.080, 906.930], ["TopMetal1", 1485.080, 1106.930], ["TopMetal1", 1485.080, 1306.930], ["TopMetal1", 1485.080, 1506.930], ["TopMetal1", 1485.080, 1706.930], ["TopMetal1", 1485.080, 1906.930], ["TopMetal1", 1385.080, 106.930], ["TopMetal1", 1385.080, 306.930], ["TopMetal1", 1385.080, 506.930], ["TopMetal1", 1385.080, 706.930], ["TopMetal1", 1385.080, 906.930], ["TopMetal1", 1385.080, 1106.930], ["TopMetal1", 1385.080, 1306.930], ["TopMetal1", 1385.080, 1506.930], ["TopMetal1", 1385.080, 1706.930], ["TopMetal1", 1385.080, 1906.930], ["TopMetal1", 1285.080, 106.930], ["TopMetal1", 1285.080, 306.930], ["TopMetal1", 1285.080, 506.930], ["TopMetal1", 1285.080, 706.930], ["TopMetal1", 1285.080, 906.930], ["TopMetal1", 1285.080, 1106.930], ["TopMetal1", 1285.080, 1306.930], ["TopMetal1", 1285.080, 1506.930], ["TopMetal1", 1285.080, 1706.930], ["TopMetal1", 1285.080, 1906.930], ["TopMetal1", 1185.080, 106.930], ["TopMetal1", 1185.080, 306.930], ["TopMetal1", 1185.080, 506.930], ["TopMetal1", 1185.080, 706.930], ["TopMetal1", 1185.080, 906.930], ["TopMetal1", 1185.080, 1106.930], ["TopMetal1", 1185.080, 1306.930], ["TopMetal1", 1185.080, 1506.930], ["TopMetal1", 1185.080, 1706.930], ["TopMetal1", 1185.080, 1906.930], ["TopMetal1", 1085.080, 106.930], ["TopMetal1", 1085.080, 306.930], ["TopMetal1", 1085.080, 506.930], ["TopMetal1", 1085.080, 706.930], ["TopMetal1", 1085.080, 906.930], ["TopMetal1", 1085.080, 1106.930], ["TopMetal1", 1085.080, 1306.930], ["TopMetal1", 1085.080, 1506.930], ["TopMetal1", 1085.080, 1706.930], ["TopMetal1", 1085.080, 1906.930], ["TopMetal1", 985.080, 106.930], ["TopMetal1", 985.080, 306.930], ["TopMetal1", 985.080, 506.930], ["TopMetal1", 985.080, 706.930], ["TopMetal1", 985.080, 906.930], ["TopMetal1", 985.080, 1106.930], ["TopMetal1", 985.080, 1306.930], ["TopMetal1", 985.080, 1506.930], ["TopMetal1", 985.080, 1706.930], ["TopMetal1", 985.080, 1906.930], ["TopMetal1", 885.080, 106.930], ["TopMetal1", 885.080, 306.930], ["TopMetal1", 885.080, 506.930], ["TopMetal1", 885.080, 706.930], ["TopMetal1", 885.080, 906.930], ["TopMetal1", 885.080, 1106.930], ["TopMetal1", 885.080, 1306.930], ["TopMetal1", 885.080, 1506.930], ["TopMetal1", 885.080, 1706.930], ["TopMetal1", 885.080, 1906.930], ["TopMetal1", 785.080, 106.930], ["TopMetal1", 785.080, 306.930], ["TopMetal1", 785.080, 506.930], ["TopMetal1", 785.080, 706.930], ["TopMetal1", 785.080, 906.930], ["TopMetal1", 785.080, 1106.930], ["TopMetal1", 785.080, 1306.930], ["TopMetal1", 785.080, 1506.930], ["TopMetal1", 785.080, 1706.930], ["TopMetal1", 785.080, 1906.930], ["TopMetal1", 685.080, 106.930], ["TopMetal1", 685.080, 306.930], ["TopMetal1", 685.080, 506.930], ["TopMetal1", 685.080, 706.930], ["TopMetal1", 685.080, 906.930], ["TopMetal1", 685.080, 1106.930], ["TopMetal1", 685.080, 1306.930], ["TopMetal1", 685.080, 1506.930], ["TopMetal1", 685.080, 1706.930], ["TopMetal1", 685.080, 1906.930], ["TopMetal1", 585.080, 106.930], ["TopMetal1", 585.080, 306.930], ["TopMetal1", 585.080, 506.930], ["TopMetal1", 585.080, 706.930], ["TopMetal1", 585.080, 906.930], ["TopMetal1", 585.080, 1106.930], ["TopMetal1", 585.080, 1306.930], ["TopMetal1", 585.080, 1506.930], ["TopMetal1", 585.080, 1706.930], ["TopMetal1", 585.080, 1906.930], ["TopMetal1", 485.080, 106.930], ["TopMetal1", 485.080, 306.930], ["TopMetal1", 485.080, 506.930], ["TopMetal1", 485.080, 706.930], ["TopMetal1", 485.080, 906.930], ["TopMetal1", 485.080, 1106.930], ["TopMetal1", 485.080, 1306.930], ["TopMetal1", 485.080, 1506.930], ["TopMetal1", 485.080, 1706.930], ["TopMetal1", 485.080, 1906.930], ["TopMetal1", 385.080, 106.930], ["TopMetal1", 385.080, 306.930], ["TopMetal1", 385.080, 506.930], ["TopMetal1", 385.080, 706.930], ["TopMetal1", 385.080, 906.930], ["TopMetal1", 385.080, 1106.930], ["TopMetal1", 385.080, 1306.930], ["TopMetal1", 385.080, 1506.930], ["TopMetal1", 385.080, 1706.930], ["TopMetal1", 385.080, 1906.930], ["TopMetal1", 285.080, 106.930], ["TopMetal1", 285.080, 306.930], ["TopMetal1", 285.080, 506.930], ["TopMetal1", 285.080, 706.930], ["TopMetal1", 285.080, 906.930], ["TopMetal1", 285.080, 1106.930], ["TopMetal1", 285.080, 1306.930], ["TopMetal1", 285.080, 1506.930], ["TopMetal1", 285.080, 1706.930], ["TopMetal1", 285.080, 1906.930], ["TopMetal1", 185.080, 106.930], ["TopMetal1", 185.080, 306.930], ["TopMetal1", 185.080, 506.930], ["TopMetal1", 185.080, 706.930], ["TopMetal1", 185.080, 906.930], ["TopMetal1", 185.080, 1106.930], ["TopMetal1", 185.080, 1306.930], ["TopMetal1", 185.080, 1506.930], ["TopMetal1", 185.080, 1706.930], ["TopMetal1", 185.080, 1906.930], ["TopMetal1", 85.080, 106.930], ["TopMetal1", 85.080, 306.930], ["TopMetal1", 85.080, 506.930], ["TopMetal1", 85.080, 706.930], ["TopMetal1", 85.080, 906.930], ["TopMetal1", 85.080, 1106.930], ["TopMetal1", 85.080, 1306.930], ["TopMetal1", 85.080, 1506.930], ["TopMetal1", 85.080, 1706.930], ["TopMetal1", 85.080, 1906.930]]
