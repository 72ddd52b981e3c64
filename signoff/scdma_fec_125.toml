include = ["signoff/scdma_fec_125.limits.toml", "signoff/scdma_fec.checks.toml"]

# the 125 MHz grade of the base outline: the outlines' RTL and bench, its own
# netlist synthesized at 8.0 ns, its own constraints, the base die and pins
design = "designs/scdma_fec_125.json"

[[mode]]
name = "func"
sdc = ["constraints/scdma_fec_125.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/scdma_fec_125.sdc"]

# folders of the build, set with -D for a layout built elsewhere
[vars]
synth = "build/synth_125"
layout = "build/layout_125"

[files]
synth = "$synth/scdma_fec.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

# the base outline's core; utilization is reported, within the fixed die
[[goal]]
figure = "core_aspect"
value = "core_width_um / core_height_um"
min = 1.59
max = 1.61

# supply feeds at the die-edge ends of each TopMetal1 strap
[power]
sources.VDD = [["TopMetal1", 71.560, 1.100], ["TopMetal1", 71.560, 2385.340], ["TopMetal1", 147.160, 1.100], ["TopMetal1", 147.160, 2385.340], ["TopMetal1", 222.760, 1.100], ["TopMetal1", 222.760, 2385.340], ["TopMetal1", 298.360, 1.100], ["TopMetal1", 298.360, 2385.340], ["TopMetal1", 373.960, 1.100], ["TopMetal1", 373.960, 2385.340], ["TopMetal1", 449.560, 1.100], ["TopMetal1", 449.560, 2385.340], ["TopMetal1", 525.160, 1.100], ["TopMetal1", 525.160, 2385.340], ["TopMetal1", 600.760, 1.100], ["TopMetal1", 600.760, 2385.340], ["TopMetal1", 676.360, 1.100], ["TopMetal1", 676.360, 2385.340], ["TopMetal1", 751.960, 1.100], ["TopMetal1", 751.960, 2385.340], ["TopMetal1", 827.560, 1.100], ["TopMetal1", 827.560, 2385.340], ["TopMetal1", 903.160, 1.100], ["TopMetal1", 903.160, 2385.340], ["TopMetal1", 978.760, 1.100], ["TopMetal1", 978.760, 2385.340], ["TopMetal1", 1054.360, 1.100], ["TopMetal1", 1054.360, 2385.340], ["TopMetal1", 1129.960, 1.100], ["TopMetal1", 1129.960, 2385.340], ["TopMetal1", 1205.560, 1.100], ["TopMetal1", 1205.560, 2385.340], ["TopMetal1", 1281.160, 1.100], ["TopMetal1", 1281.160, 2385.340], ["TopMetal1", 1356.760, 1.100], ["TopMetal1", 1356.760, 2385.340], ["TopMetal1", 1432.360, 1.100], ["TopMetal1", 1432.360, 2385.340], ["TopMetal1", 1507.960, 1.100], ["TopMetal1", 1507.960, 2385.340], ["TopMetal1", 1583.560, 1.100], ["TopMetal1", 1583.560, 2385.340], ["TopMetal1", 1659.160, 1.100], ["TopMetal1", 1659.160, 2385.340], ["TopMetal1", 1734.760, 1.100], ["TopMetal1", 1734.760, 2385.340], ["TopMetal1", 1810.360, 1.100], ["TopMetal1", 1810.360, 2385.340], ["TopMetal1", 1885.960, 1.100], ["TopMetal1", 1885.960, 2385.340], ["TopMetal1", 1961.560, 1.100], ["TopMetal1", 1961.560, 2385.340], ["TopMetal1", 2037.160, 1.100], ["TopMetal1", 2037.160, 2385.340], ["TopMetal1", 2112.760, 1.100], ["TopMetal1", 2112.760, 2385.340], ["TopMetal1", 2188.360, 1.100], ["TopMetal1", 2188.360, 2385.340], ["TopMetal1", 2263.960, 1.100], ["TopMetal1", 2263.960, 2385.340], ["TopMetal1", 2339.560, 1.100], ["TopMetal1", 2339.560, 2385.340], ["TopMetal1", 2415.160, 1.100], ["TopMetal1", 2415.160, 2385.340], ["TopMetal1", 2490.760, 1.100], ["TopMetal1", 2490.760, 2385.340], ["TopMetal1", 2566.360, 1.100], ["TopMetal1", 2566.360, 2385.340], ["TopMetal1", 2641.960, 1.100], ["TopMetal1", 2641.960, 2385.340], ["TopMetal1", 2717.560, 1.100], ["TopMetal1", 2717.560, 2385.340], ["TopMetal1", 2793.160, 1.100], ["TopMetal1", 2793.160, 2385.340], ["TopMetal1", 2868.760, 1.100], ["TopMetal1", 2868.760, 2385.340], ["TopMetal1", 2944.360, 1.100], ["TopMetal1", 2944.360, 2385.340], ["TopMetal1", 3019.960, 1.100], ["TopMetal1", 3019.960, 2385.340], ["TopMetal1", 3095.560, 1.100], ["TopMetal1", 3095.560, 2385.340], ["TopMetal1", 3171.160, 1.100], ["TopMetal1", 3171.160, 2385.340], ["TopMetal1", 3246.760, 1.100], ["TopMetal1", 3246.760, 2385.340], ["TopMetal1", 3322.360, 1.100], ["TopMetal1", 3322.360, 2385.340], ["TopMetal1", 3397.960, 1.100], ["TopMetal1", 3397.960, 2385.340], ["TopMetal1", 3473.560, 1.100], ["TopMetal1", 3473.560, 2385.340], ["TopMetal1", 3549.160, 1.100], ["TopMetal1", 3549.160, 2385.340], ["TopMetal1", 3624.760, 1.100], ["TopMetal1", 3624.760, 2385.340], ["TopMetal1", 3700.360, 1.100], ["TopMetal1", 3700.360, 2385.340]]
sources.VSS = [["TopMetal1", 33.760, 1.100], ["TopMetal1", 33.760, 2385.340], ["TopMetal1", 109.360, 1.100], ["TopMetal1", 109.360, 2385.340], ["TopMetal1", 184.960, 1.100], ["TopMetal1", 184.960, 2385.340], ["TopMetal1", 260.560, 1.100], ["TopMetal1", 260.560, 2385.340], ["TopMetal1", 336.160, 1.100], ["TopMetal1", 336.160, 2385.340], ["TopMetal1", 411.760, 1.100], ["TopMetal1", 411.760, 2385.340], ["TopMetal1", 487.360, 1.100], ["TopMetal1", 487.360, 2385.340], ["TopMetal1", 562.960, 1.100], ["TopMetal1", 562.960, 2385.340], ["TopMetal1", 638.560, 1.100], ["TopMetal1", 638.560, 2385.340], ["TopMetal1", 714.160, 1.100], ["TopMetal1", 714.160, 2385.340], ["TopMetal1", 789.760, 1.100], ["TopMetal1", 789.760, 2385.340], ["TopMetal1", 865.360, 1.100], ["TopMetal1", 865.360, 2385.340], ["TopMetal1", 940.960, 1.100], ["TopMetal1", 940.960, 2385.340], ["TopMetal1", 1016.560, 1.100], ["TopMetal1", 1016.560, 2385.340], ["TopMetal1", 1092.160, 1.100], ["TopMetal1", 1092.160, 2385.340], ["TopMetal1", 1167.760, 1.100], ["TopMetal1", 1167.760, 2385.340], ["TopMetal1", 1243.360, 1.100], ["TopMetal1", 1243.360, 2385.340], ["TopMetal1", 1318.960, 1.100], ["TopMetal1", 1318.960, 2385.340], ["TopMetal1", 1394.560, 1.100], ["TopMetal1", 1394.560, 2385.340], ["TopMetal1", 1470.160, 1.100], ["TopMetal1", 1470.160, 2385.340], ["TopMetal1", 1545.760, 1.100], ["TopMetal1", 1545.760, 2385.340], ["TopMetal1", 1621.360, 1.100], ["TopMetal1", 1621.360, 2385.340], ["TopMetal1", 1696.960, 1.100], ["TopMetal1", 1696.960, 2385.340], ["TopMetal1", 1772.560, 1.100], ["TopMetal1", 1772.560, 2385.340], ["TopMetal1", 1848.160, 1.100], ["TopMetal1", 1848.160, 2385.340], ["TopMetal1", 1923.760, 1.100], ["TopMetal1", 1923.760, 2385.340], ["TopMetal1", 1999.360, 1.100], ["TopMetal1", 1999.360, 2385.340], ["TopMetal1", 2074.960, 1.100], ["TopMetal1", 2074.960, 2385.340], ["TopMetal1", 2150.560, 1.100], ["TopMetal1", 2150.560, 2385.340], ["TopMetal1", 2226.160, 1.100], ["TopMetal1", 2226.160, 2385.340], ["TopMetal1", 2301.760, 1.100], ["TopMetal1", 2301.760, 2385.340], ["TopMetal1", 2377.360, 1.100], ["TopMetal1", 2377.360, 2385.340], ["TopMetal1", 2452.960, 1.100], ["TopMetal1", 2452.960, 2385.340], ["TopMetal1", 2528.560, 1.100], ["TopMetal1", 2528.560, 2385.340], ["TopMetal1", 2604.160, 1.100], ["TopMetal1", 2604.160, 2385.340], ["TopMetal1", 2679.760, 1.100], ["TopMetal1", 2679.760, 2385.340], ["TopMetal1", 2755.360, 1.100], ["TopMetal1", 2755.360, 2385.340], ["TopMetal1", 2830.960, 1.100], ["TopMetal1", 2830.960, 2385.340], ["TopMetal1", 2906.560, 1.100], ["TopMetal1", 2906.560, 2385.340], ["TopMetal1", 2982.160, 1.100], ["TopMetal1", 2982.160, 2385.340], ["TopMetal1", 3057.760, 1.100], ["TopMetal1", 3057.760, 2385.340], ["TopMetal1", 3133.360, 1.100], ["TopMetal1", 3133.360, 2385.340], ["TopMetal1", 3208.960, 1.100], ["TopMetal1", 3208.960, 2385.340], ["TopMetal1", 3284.560, 1.100], ["TopMetal1", 3284.560, 2385.340], ["TopMetal1", 3360.160, 1.100], ["TopMetal1", 3360.160, 2385.340], ["TopMetal1", 3435.760, 1.100], ["TopMetal1", 3435.760, 2385.340], ["TopMetal1", 3511.360, 1.100], ["TopMetal1", 3511.360, 2385.340], ["TopMetal1", 3586.960, 1.100], ["TopMetal1", 3586.960, 2385.340], ["TopMetal1", 3662.560, 1.100], ["TopMetal1", 3662.560, 2385.340], ["TopMetal1", 3738.160, 1.100], ["TopMetal1", 3738.160, 2385.340]]
