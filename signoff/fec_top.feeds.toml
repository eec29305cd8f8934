# Written by scripts/ring_feeds.tcl from the top's ring: the chip's grid
# joins the ring on every side at least every 200 um

[power]
sources.VDD = [
    ["TopMetal2", 103.44, 2083.86],
    ["TopMetal2", 297.60, 2083.86],
    ["TopMetal2", 491.76, 2083.86],
    ["TopMetal2", 685.92, 2083.86],
    ["TopMetal2", 880.08, 2083.86],
    ["TopMetal2", 1074.24, 2083.86],
    ["TopMetal2", 1268.40, 2083.86],
    ["TopMetal2", 1462.56, 2083.86],
    ["TopMetal2", 1656.72, 2083.86],
    ["TopMetal2", 1850.88, 2083.86],
    ["TopMetal2", 2045.04, 2083.86],
    ["TopMetal2", 2239.20, 2083.86],
    ["TopMetal2", 2433.36, 2083.86],
    ["TopMetal2", 2627.52, 2083.86],
    ["TopMetal2", 2821.68, 2083.86],
    ["TopMetal2", 3015.84, 2083.86],
    ["TopMetal2", 3210.00, 2083.86],
    ["TopMetal2", 3404.16, 2083.86],
    ["TopMetal2", 3598.32, 2083.86],
    ["TopMetal2", 3792.48, 2083.86],
    ["TopMetal2", 3986.64, 2083.86],
    ["TopMetal2", 103.44, 10.26],
    ["TopMetal2", 297.60, 10.26],
    ["TopMetal2", 491.76, 10.26],
    ["TopMetal2", 685.92, 10.26],
    ["TopMetal2", 880.08, 10.26],
    ["TopMetal2", 1074.24, 10.26],
    ["TopMetal2", 1268.40, 10.26],
    ["TopMetal2", 1462.56, 10.26],
    ["TopMetal2", 1656.72, 10.26],
    ["TopMetal2", 1850.88, 10.26],
    ["TopMetal2", 2045.04, 10.26],
    ["TopMetal2", 2239.20, 10.26],
    ["TopMetal2", 2433.36, 10.26],
    ["TopMetal2", 2627.52, 10.26],
    ["TopMetal2", 2821.68, 10.26],
    ["TopMetal2", 3015.84, 10.26],
    ["TopMetal2", 3210.00, 10.26],
    ["TopMetal2", 3404.16, 10.26],
    ["TopMetal2", 3598.32, 10.26],
    ["TopMetal2", 3792.48, 10.26],
    ["TopMetal2", 3986.64, 10.26],
    ["TopMetal1", 4081.32, 102.33],
    ["TopMetal1", 4081.32, 291.28],
    ["TopMetal1", 4081.32, 480.22],
    ["TopMetal1", 4081.32, 669.17],
    ["TopMetal1", 4081.32, 858.11],
    ["TopMetal1", 4081.32, 1047.06],
    ["TopMetal1", 4081.32, 1236.01],
    ["TopMetal1", 4081.32, 1424.95],
    ["TopMetal1", 4081.32, 1613.90],
    ["TopMetal1", 4081.32, 1802.84],
    ["TopMetal1", 4081.32, 1991.79],
    ["TopMetal1", 8.76, 102.33],
    ["TopMetal1", 8.76, 291.28],
    ["TopMetal1", 8.76, 480.22],
    ["TopMetal1", 8.76, 669.17],
    ["TopMetal1", 8.76, 858.11],
    ["TopMetal1", 8.76, 1047.06],
    ["TopMetal1", 8.76, 1236.01],
    ["TopMetal1", 8.76, 1424.95],
    ["TopMetal1", 8.76, 1613.90],
    ["TopMetal1", 8.76, 1802.84],
    ["TopMetal1", 8.76, 1991.79],
]
sources.VSS = [
    ["TopMetal2", 112.77, 2074.06],
    ["TopMetal2", 306.00, 2074.06],
    ["TopMetal2", 499.23, 2074.06],
    ["TopMetal2", 692.45, 2074.06],
    ["TopMetal2", 885.68, 2074.06],
    ["TopMetal2", 1078.91, 2074.06],
    ["TopMetal2", 1272.13, 2074.06],
    ["TopMetal2", 1465.36, 2074.06],
    ["TopMetal2", 1658.59, 2074.06],
    ["TopMetal2", 1851.81, 2074.06],
    ["TopMetal2", 2045.04, 2074.06],
    ["TopMetal2", 2238.27, 2074.06],
    ["TopMetal2", 2431.49, 2074.06],
    ["TopMetal2", 2624.72, 2074.06],
    ["TopMetal2", 2817.95, 2074.06],
    ["TopMetal2", 3011.17, 2074.06],
    ["TopMetal2", 3204.40, 2074.06],
    ["TopMetal2", 3397.63, 2074.06],
    ["TopMetal2", 3590.85, 2074.06],
    ["TopMetal2", 3784.08, 2074.06],
    ["TopMetal2", 3977.31, 2074.06],
    ["TopMetal2", 112.77, 20.06],
    ["TopMetal2", 306.00, 20.06],
    ["TopMetal2", 499.23, 20.06],
    ["TopMetal2", 692.45, 20.06],
    ["TopMetal2", 885.68, 20.06],
    ["TopMetal2", 1078.91, 20.06],
    ["TopMetal2", 1272.13, 20.06],
    ["TopMetal2", 1465.36, 20.06],
    ["TopMetal2", 1658.59, 20.06],
    ["TopMetal2", 1851.81, 20.06],
    ["TopMetal2", 2045.04, 20.06],
    ["TopMetal2", 2238.27, 20.06],
    ["TopMetal2", 2431.49, 20.06],
    ["TopMetal2", 2624.72, 20.06],
    ["TopMetal2", 2817.95, 20.06],
    ["TopMetal2", 3011.17, 20.06],
    ["TopMetal2", 3204.40, 20.06],
    ["TopMetal2", 3397.63, 20.06],
    ["TopMetal2", 3590.85, 20.06],
    ["TopMetal2", 3784.08, 20.06],
    ["TopMetal2", 3977.31, 20.06],
    ["TopMetal1", 4071.52, 111.24],
    ["TopMetal1", 4071.52, 298.41],
    ["TopMetal1", 4071.52, 485.57],
    ["TopMetal1", 4071.52, 672.73],
    ["TopMetal1", 4071.52, 859.90],
    ["TopMetal1", 4071.52, 1047.06],
    ["TopMetal1", 4071.52, 1234.22],
    ["TopMetal1", 4071.52, 1421.39],
    ["TopMetal1", 4071.52, 1608.55],
    ["TopMetal1", 4071.52, 1795.71],
    ["TopMetal1", 4071.52, 1982.88],
    ["TopMetal1", 18.56, 111.24],
    ["TopMetal1", 18.56, 298.41],
    ["TopMetal1", 18.56, 485.57],
    ["TopMetal1", 18.56, 672.73],
    ["TopMetal1", 18.56, 859.90],
    ["TopMetal1", 18.56, 1047.06],
    ["TopMetal1", 18.56, 1234.22],
    ["TopMetal1", 18.56, 1421.39],
    ["TopMetal1", 18.56, 1608.55],
    ["TopMetal1", 18.56, 1795.71],
    ["TopMetal1", 18.56, 1982.88],
]
