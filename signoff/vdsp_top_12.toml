include = "signoff/vdsp_top.limits.toml"
design = "eco/design.json"

# A top of this size needs longer than the default time-outs.
patience = 4

# Release 1.2 is the patched sources laid out with the top's own flow.
[files]
synth = "build/vdsp_top_12/synth/vdsp_top.v"
odb = "build/vdsp_top_12/final/vdsp_top.odb"
gds = "build/vdsp_top_12/final/vdsp_top.gds"

# What chip integration holds of release 1.1 stays: its ports, pins, pin
# order and outline, against the release 1.1 top as make rebuilds it.
[frozen]
start = "build/vdsp_top/final/vdsp_top.odb"
keep = ["pins", "pin_order", "outline", "ports"]

# MUTANTS
# The mutants are drawn from the modules that the patch changes (the input
# stage, the sequencer and the top's glue). Every other module is as in
# release 1.1, whose own run drew over them. The partition's modules are kept with it.
[[mutants.keep]]
module = "vdsp_address_gen"
reason = "unchanged since release 1.1"

[[mutants.keep]]
module = "vdsp_stream_out"
reason = "unchanged since release 1.1"

[[mutants.keep]]
module = "vdsp_memory_port"
reason = "unchanged since release 1.1"

[[mutants.keep]]
module = "vdsp_network"
reason = "unchanged since release 1.1"

[[mutants.keep]]
module = "vdsp_reset"
reason = "unchanged since release 1.1"

[[mutants.keep]]
module = "vdsp_sram"
reason = "unchanged since release 1.1"

[[mutants.keep]]
module = "vdsp_clock_gate"
reason = "unchanged since release 1.1"

[[mutants.keep]]
module = "vdsp_quad"
reason = "unchanged since release 1.1"

[[mode]]
name = "func"
sdc = ["constraints/vdsp_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vdsp_top.sdc"]

# The layout is made with copies of the macro LEFs that give each input a
# gate area for antenna repair.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/vdsp_top_12/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

# Sign-off reads one Liberty view a corner, and the partition has a setup
# view and a hold view at each. The slow and typical corners take the setup
# view and the fast corner the hold view, since those checks bind there.
# Hold at ss and tt and setup at ff through the partition's outputs come
# from flat timing and from make flat-views, whose sessions read both views.
[[macro]]
name = "vdsp_quad"
lef = "build/vdsp_top_12/views/vdsp_quad.lef"
gds = "build/vdsp_quad/final/vdsp_quad.gds"
lib = { slow = "build/vdsp_quad/views/vdsp_quad_ss_100C_1v60.lib", typical = "build/vdsp_quad/views/vdsp_quad_tt_025C_1v80.lib", fast = "build/vdsp_quad/views/vdsp_quad_ff_n40C_1v95_hold.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after global placement; the RTL ties scan_out low"

# The SRAM's address and mask pins hold their input slew to 0.04 ns, which
# no driver across a channel meets. They are held to the SDC's 1.5 ns.
[[timing.macro_pin]]
name = ["u_sram*.u_macro/addr0*", "u_sram*.u_macro/addr1*", "u_sram*.u_macro/wmask0*"]
reason = "the SRAM view's 0.04 ns input slew limit, which no standard cell meets over a channel"

# The supply enters at the ends of the met4 and met5 straps on the die
# edges. Each macro gets the specification's 6 mW on top of the 4.4 mW that
# its typical view gives at the workload's activity, which errs on the safe
# side.
[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 6.0
sources.VDD = [
  ["met4", 32.66, 0.80], ["met4", 32.66, 2710.90], ["met4", 59.80, 0.80], ["met4", 59.80, 2710.90],
  ["met4", 86.94, 0.80], ["met4", 86.94, 2710.90], ["met4", 114.08, 0.80], ["met4", 114.08, 2710.90],
  ["met4", 141.22, 0.80], ["met4", 141.22, 2710.90], ["met4", 168.36, 0.80], ["met4", 168.36, 2710.90],
  ["met4", 195.50, 0.80], ["met4", 195.50, 2710.90], ["met4", 222.64, 0.80], ["met4", 222.64, 2710.90],
  ["met4", 249.78, 0.80], ["met4", 249.78, 2710.90], ["met4", 276.92, 0.80], ["met4", 276.92, 2710.90],
  ["met4", 304.06, 0.80], ["met4", 304.06, 2710.90], ["met4", 331.20, 0.80], ["met4", 331.20, 2710.90],
  ["met4", 358.34, 0.80], ["met4", 358.34, 2710.90], ["met4", 385.48, 0.80], ["met4", 385.48, 2710.90],
  ["met4", 412.62, 0.80], ["met4", 412.62, 2710.90], ["met4", 439.76, 0.80], ["met4", 439.76, 2710.90],
  ["met4", 466.90, 0.80], ["met4", 466.90, 2710.90], ["met4", 494.04, 0.80], ["met4", 494.04, 2710.90],
  ["met4", 521.18, 0.80], ["met4", 521.18, 2710.90], ["met4", 548.32, 0.80], ["met4", 548.32, 2710.90],
  ["met4", 575.46, 0.80], ["met4", 575.46, 2710.90], ["met4", 602.60, 0.80], ["met4", 602.60, 2710.90],
  ["met4", 629.74, 0.80], ["met4", 629.74, 2710.90], ["met4", 656.88, 0.80], ["met4", 656.88, 2710.90],
  ["met4", 684.02, 0.80], ["met4", 684.02, 2710.90], ["met4", 711.16, 0.80], ["met4", 711.16, 2710.90],
  ["met4", 738.30, 0.80], ["met4", 738.30, 2710.90], ["met4", 765.44, 0.80], ["met4", 765.44, 2710.90],
  ["met4", 792.58, 0.80], ["met4", 792.58, 2710.90], ["met4", 819.72, 0.80], ["met4", 819.72, 2710.90],
  ["met4", 846.86, 0.80], ["met4", 846.86, 2710.90], ["met4", 874.00, 0.80], ["met4", 874.00, 2710.90],
  ["met4", 901.14, 0.80], ["met4", 901.14, 2710.90], ["met4", 928.28, 0.80], ["met4", 928.28, 2710.90],
  ["met4", 955.42, 0.80], ["met4", 955.42, 2710.90], ["met4", 982.56, 0.80], ["met4", 982.56, 2710.90],
  ["met4", 1009.70, 0.80], ["met4", 1009.70, 2710.90], ["met4", 1036.84, 0.80], ["met4", 1036.84, 2710.90],
  ["met4", 1063.98, 0.80], ["met4", 1063.98, 2710.90], ["met4", 1091.12, 0.80], ["met4", 1091.12, 2710.90],
  ["met4", 1118.26, 0.80], ["met4", 1118.26, 2710.90], ["met4", 1145.40, 0.80], ["met4", 1145.40, 2710.90],
  ["met4", 1172.54, 0.80], ["met4", 1172.54, 2710.90], ["met4", 1199.68, 0.80], ["met4", 1199.68, 2710.90],
  ["met4", 1226.82, 0.80], ["met4", 1226.82, 2710.90], ["met4", 1253.96, 0.80], ["met4", 1253.96, 2710.90],
  ["met4", 1281.10, 0.80], ["met4", 1281.10, 2710.90], ["met4", 1308.24, 0.80], ["met4", 1308.24, 2710.90],
  ["met4", 1335.38, 0.80], ["met4", 1335.38, 2710.90], ["met4", 1362.52, 0.80], ["met4", 1362.52, 2710.90],
  ["met4", 1389.66, 0.80], ["met4", 1389.66, 2710.90], ["met4", 1416.80, 0.80], ["met4", 1416.80, 2710.90],
  ["met4", 1443.94, 0.80], ["met4", 1443.94, 2710.90], ["met4", 1471.08, 0.80], ["met4", 1471.08, 2710.90],
  ["met4", 1498.22, 0.80], ["met4", 1498.22, 2710.90], ["met4", 1525.36, 0.80], ["met4", 1525.36, 2710.90],
  ["met4", 1552.50, 0.80], ["met4", 1552.50, 2710.90], ["met4", 1579.64, 0.80], ["met4", 1579.64, 2710.90],
  ["met4", 1606.78, 0.80], ["met4", 1606.78, 2710.90], ["met4", 1633.92, 0.80], ["met4", 1633.92, 2710.90],
  ["met4", 1661.06, 0.80], ["met4", 1661.06, 2710.90], ["met4", 1688.20, 0.80], ["met4", 1688.20, 2710.90],
  ["met4", 1715.34, 0.80], ["met4", 1715.34, 2710.90], ["met4", 1742.48, 0.80], ["met4", 1742.48, 2710.90],
  ["met4", 1769.62, 0.80], ["met4", 1769.62, 2710.90], ["met4", 1796.76, 0.80], ["met4", 1796.76, 2710.90],
  ["met4", 1823.90, 0.80], ["met4", 1823.90, 2710.90], ["met4", 1851.04, 0.80], ["met4", 1851.04, 2710.90],
  ["met4", 1878.18, 0.80], ["met4", 1878.18, 2710.90], ["met4", 1905.32, 0.80], ["met4", 1905.32, 2710.90],
  ["met4", 1932.46, 0.80], ["met4", 1932.46, 2710.90], ["met4", 1959.60, 0.80], ["met4", 1959.60, 2710.90],
  ["met4", 1986.74, 0.80], ["met4", 1986.74, 2710.90], ["met4", 2013.88, 0.80], ["met4", 2041.02, 0.80],
  ["met4", 2068.16, 0.80], ["met4", 2095.30, 0.80], ["met4", 2122.44, 0.80], ["met4", 2149.58, 0.80],
  ["met4", 2176.72, 0.80], ["met4", 2203.86, 0.80], ["met4", 2231.00, 0.80], ["met4", 2258.14, 0.80],
  ["met4", 2285.28, 0.80], ["met4", 2312.42, 0.80], ["met4", 2339.56, 0.80], ["met4", 2366.70, 0.80],
  ["met4", 2393.84, 0.80], ["met4", 2420.98, 0.80], ["met4", 2448.12, 0.80], ["met4", 2475.26, 0.80],
  ["met4", 2502.40, 0.80], ["met4", 2529.54, 0.80], ["met4", 2556.68, 0.80], ["met4", 2583.82, 0.80],
  ["met4", 2610.96, 0.80], ["met4", 2638.10, 0.80], ["met4", 2665.24, 0.80], ["met4", 2692.38, 0.80],
  ["met5", 0.80, 32.64], ["met5", 0.80, 59.84], ["met5", 0.80, 87.04], ["met5", 0.80, 114.24],
  ["met5", 0.80, 141.44], ["met5", 0.80, 168.64], ["met5", 0.80, 195.84], ["met5", 0.80, 223.04],
  ["met5", 0.80, 250.24], ["met5", 0.80, 277.44], ["met5", 0.80, 304.64], ["met5", 0.80, 331.84],
  ["met5", 0.80, 359.04], ["met5", 0.80, 386.24], ["met5", 0.80, 413.44], ["met5", 0.80, 440.64],
  ["met5", 0.80, 467.84], ["met5", 0.80, 495.04], ["met5", 0.80, 522.24], ["met5", 0.80, 549.44],
  ["met5", 0.80, 576.64], ["met5", 0.80, 603.84], ["met5", 0.80, 631.04], ["met5", 0.80, 658.24],
  ["met5", 0.80, 685.44], ["met5", 0.80, 712.64], ["met5", 0.80, 739.84], ["met5", 0.80, 767.04],
  ["met5", 0.80, 794.24], ["met5", 0.80, 821.44], ["met5", 0.80, 848.64], ["met5", 0.80, 875.84],
  ["met5", 0.80, 903.04], ["met5", 0.80, 930.24], ["met5", 0.80, 957.44], ["met5", 0.80, 984.64],
  ["met5", 0.80, 1011.84], ["met5", 0.80, 1039.04], ["met5", 0.80, 1066.24], ["met5", 0.80, 1093.44],
  ["met5", 0.80, 1120.64], ["met5", 0.80, 1147.84], ["met5", 0.80, 1175.04], ["met5", 0.80, 1202.24],
  ["met5", 0.80, 1229.44], ["met5", 0.80, 1256.64], ["met5", 0.80, 1283.84], ["met5", 0.80, 1311.04],
  ["met5", 0.80, 1338.24], ["met5", 0.80, 1365.44], ["met5", 0.80, 1392.64], ["met5", 0.80, 1419.84],
  ["met5", 0.80, 1447.04], ["met5", 0.80, 1474.24], ["met5", 0.80, 1501.44], ["met5", 0.80, 1528.64],
  ["met5", 0.80, 1555.84], ["met5", 0.80, 1583.04], ["met5", 0.80, 1610.24], ["met5", 0.80, 1637.44],
  ["met5", 0.80, 1664.64], ["met5", 0.80, 1691.84], ["met5", 0.80, 1719.04], ["met5", 0.80, 1746.24],
  ["met5", 0.80, 1773.44], ["met5", 0.80, 1800.64], ["met5", 0.80, 1827.84], ["met5", 0.80, 1855.04],
  ["met5", 0.80, 1882.24], ["met5", 0.80, 1909.44], ["met5", 0.80, 1936.64], ["met5", 0.80, 1963.84],
  ["met5", 0.80, 1991.04], ["met5", 0.80, 2018.24], ["met5", 0.80, 2045.44], ["met5", 0.80, 2072.64],
  ["met5", 0.80, 2099.84], ["met5", 0.80, 2127.04], ["met5", 0.80, 2154.24], ["met5", 0.80, 2181.44],
  ["met5", 0.80, 2208.64], ["met5", 0.80, 2235.84], ["met5", 0.80, 2263.04], ["met5", 0.80, 2290.24],
  ["met5", 0.80, 2317.44], ["met5", 0.80, 2344.64], ["met5", 0.80, 2371.84], ["met5", 0.80, 2399.04],
  ["met5", 0.80, 2426.24], ["met5", 0.80, 2453.44], ["met5", 0.80, 2480.64], ["met5", 0.80, 2507.84],
  ["met5", 0.80, 2535.04], ["met5", 0.80, 2562.24], ["met5", 0.80, 2589.44], ["met5", 0.80, 2616.64],
  ["met5", 0.80, 2643.84], ["met5", 0.80, 2671.04], ["met5", 0.80, 2698.24], ["met5", 2710.90, 32.64],
  ["met5", 2710.90, 59.84], ["met5", 2710.90, 87.04], ["met5", 2710.90, 114.24], ["met5", 2710.90, 141.44],
  ["met5", 2710.90, 168.64], ["met5", 2710.90, 195.84], ["met5", 2710.90, 223.04], ["met5", 2710.90, 250.24],
  ["met5", 2710.90, 277.44], ["met5", 2710.90, 304.64], ["met5", 2710.90, 331.84], ["met5", 2710.90, 359.04],
  ["met5", 2710.90, 386.24], ["met5", 2710.90, 413.44], ["met5", 2710.90, 440.64], ["met5", 2710.90, 467.84],
  ["met5", 2710.90, 495.04], ["met5", 2710.90, 522.24], ["met5", 2710.90, 549.44], ["met5", 2710.90, 576.64],
  ["met5", 2710.90, 603.84], ["met5", 2710.90, 631.04], ["met5", 2710.90, 658.24], ["met5", 2710.90, 685.44],
  ["met5", 2710.90, 712.64], ["met5", 2710.90, 739.84], ["met5", 2710.90, 767.04], ["met5", 2710.90, 794.24],
  ["met5", 2710.90, 821.44], ["met5", 2710.90, 848.64], ["met5", 2710.90, 875.84], ["met5", 2710.90, 903.04],
  ["met5", 2710.90, 930.24], ["met5", 2710.90, 957.44], ["met5", 2710.90, 984.64], ["met5", 2710.90, 1011.84],
  ["met5", 2710.90, 1039.04], ["met5", 2710.90, 1066.24], ["met5", 2710.90, 1093.44], ["met5", 2710.90, 1120.64],
  ["met5", 2710.90, 1147.84], ["met5", 2710.90, 1175.04], ["met5", 2710.90, 1202.24], ["met5", 2710.90, 1229.44],
  ["met5", 2710.90, 1256.64], ["met5", 2710.90, 1283.84], ["met5", 2710.90, 1311.04], ["met5", 2710.90, 1338.24],
  ["met5", 2710.90, 1365.44], ["met5", 2710.90, 1392.64], ["met5", 2710.90, 1419.84], ["met5", 2710.90, 1447.04],
  ["met5", 2710.90, 1474.24], ["met5", 2710.90, 1501.44], ["met5", 2710.90, 1528.64], ["met5", 2710.90, 1555.84],
  ["met5", 2710.90, 1583.04], ["met5", 2710.90, 1610.24], ["met5", 2710.90, 1637.44], ["met5", 2710.90, 1664.64],
  ["met5", 2710.90, 1691.84], ["met5", 2710.90, 1719.04], ["met5", 2710.90, 1746.24], ["met5", 2710.90, 1773.44],
  ["met5", 2710.90, 1800.64], ["met5", 2710.90, 1827.84], ["met5", 2710.90, 1855.04], ["met5", 2710.90, 1882.24],
  ["met5", 2710.90, 1909.44], ["met5", 2710.90, 1936.64], ["met5", 2710.90, 1963.84], ["met5", 2710.90, 1991.04],
]
sources.VSS = [
  ["met4", 19.09, 0.80], ["met4", 19.09, 2710.90], ["met4", 46.23, 0.80], ["met4", 46.23, 2710.90],
  ["met4", 73.37, 0.80], ["met4", 73.37, 2710.90], ["met4", 100.51, 0.80], ["met4", 100.51, 2710.90],
  ["met4", 127.65, 0.80], ["met4", 127.65, 2710.90], ["met4", 154.79, 0.80], ["met4", 154.79, 2710.90],
  ["met4", 181.93, 0.80], ["met4", 181.93, 2710.90], ["met4", 209.07, 0.80], ["met4", 209.07, 2710.90],
  ["met4", 236.21, 0.80], ["met4", 236.21, 2710.90], ["met4", 263.35, 0.80], ["met4", 263.35, 2710.90],
  ["met4", 290.49, 0.80], ["met4", 290.49, 2710.90], ["met4", 317.63, 0.80], ["met4", 317.63, 2710.90],
  ["met4", 344.77, 0.80], ["met4", 344.77, 2710.90], ["met4", 371.91, 0.80], ["met4", 371.91, 2710.90],
  ["met4", 399.05, 0.80], ["met4", 399.05, 2710.90], ["met4", 426.19, 0.80], ["met4", 426.19, 2710.90],
  ["met4", 453.33, 0.80], ["met4", 453.33, 2710.90], ["met4", 480.47, 0.80], ["met4", 480.47, 2710.90],
  ["met4", 507.61, 0.80], ["met4", 507.61, 2710.90], ["met4", 534.75, 0.80], ["met4", 534.75, 2710.90],
  ["met4", 561.89, 0.80], ["met4", 561.89, 2710.90], ["met4", 589.03, 0.80], ["met4", 589.03, 2710.90],
  ["met4", 616.17, 0.80], ["met4", 616.17, 2710.90], ["met4", 643.31, 0.80], ["met4", 643.31, 2710.90],
  ["met4", 670.45, 0.80], ["met4", 670.45, 2710.90], ["met4", 697.59, 0.80], ["met4", 697.59, 2710.90],
  ["met4", 724.73, 0.80], ["met4", 724.73, 2710.90], ["met4", 751.87, 0.80], ["met4", 751.87, 2710.90],
  ["met4", 779.01, 0.80], ["met4", 779.01, 2710.90], ["met4", 806.15, 0.80], ["met4", 806.15, 2710.90],
  ["met4", 833.29, 0.80], ["met4", 833.29, 2710.90], ["met4", 860.43, 0.80], ["met4", 860.43, 2710.90],
  ["met4", 887.57, 0.80], ["met4", 887.57, 2710.90], ["met4", 914.71, 0.80], ["met4", 914.71, 2710.90],
  ["met4", 941.85, 0.80], ["met4", 941.85, 2710.90], ["met4", 968.99, 0.80], ["met4", 968.99, 2710.90],
  ["met4", 996.13, 0.80], ["met4", 996.13, 2710.90], ["met4", 1023.27, 0.80], ["met4", 1023.27, 2710.90],
  ["met4", 1050.41, 0.80], ["met4", 1050.41, 2710.90], ["met4", 1077.55, 0.80], ["met4", 1077.55, 2710.90],
  ["met4", 1104.69, 0.80], ["met4", 1104.69, 2710.90], ["met4", 1131.83, 0.80], ["met4", 1131.83, 2710.90],
  ["met4", 1158.97, 0.80], ["met4", 1158.97, 2710.90], ["met4", 1186.11, 0.80], ["met4", 1186.11, 2710.90],
  ["met4", 1213.25, 0.80], ["met4", 1213.25, 2710.90], ["met4", 1240.39, 0.80], ["met4", 1240.39, 2710.90],
  ["met4", 1267.53, 0.80], ["met4", 1267.53, 2710.90], ["met4", 1294.67, 0.80], ["met4", 1294.67, 2710.90],
  ["met4", 1321.81, 0.80], ["met4", 1321.81, 2710.90], ["met4", 1348.95, 0.80], ["met4", 1348.95, 2710.90],
  ["met4", 1376.09, 0.80], ["met4", 1376.09, 2710.90], ["met4", 1403.23, 0.80], ["met4", 1403.23, 2710.90],
  ["met4", 1430.37, 0.80], ["met4", 1430.37, 2710.90], ["met4", 1457.51, 0.80], ["met4", 1457.51, 2710.90],
  ["met4", 1484.65, 0.80], ["met4", 1484.65, 2710.90], ["met4", 1511.79, 0.80], ["met4", 1511.79, 2710.90],
  ["met4", 1538.93, 0.80], ["met4", 1538.93, 2710.90], ["met4", 1566.07, 0.80], ["met4", 1566.07, 2710.90],
  ["met4", 1593.21, 0.80], ["met4", 1593.21, 2710.90], ["met4", 1620.35, 0.80], ["met4", 1620.35, 2710.90],
  ["met4", 1647.49, 0.80], ["met4", 1647.49, 2710.90], ["met4", 1674.63, 0.80], ["met4", 1674.63, 2710.90],
  ["met4", 1701.77, 0.80], ["met4", 1701.77, 2710.90], ["met4", 1728.91, 0.80], ["met4", 1728.91, 2710.90],
  ["met4", 1756.05, 0.80], ["met4", 1756.05, 2710.90], ["met4", 1783.19, 0.80], ["met4", 1783.19, 2710.90],
  ["met4", 1810.33, 0.80], ["met4", 1810.33, 2710.90], ["met4", 1837.47, 0.80], ["met4", 1837.47, 2710.90],
  ["met4", 1864.61, 0.80], ["met4", 1864.61, 2710.90], ["met4", 1891.75, 0.80], ["met4", 1891.75, 2710.90],
  ["met4", 1918.89, 0.80], ["met4", 1918.89, 2710.90], ["met4", 1946.03, 0.80], ["met4", 1946.03, 2710.90],
  ["met4", 1973.17, 0.80], ["met4", 1973.17, 2710.90], ["met4", 2000.31, 0.80], ["met4", 2000.31, 2710.90],
  ["met4", 2027.45, 0.80], ["met4", 2054.59, 0.80], ["met4", 2081.73, 0.80], ["met4", 2108.87, 0.80],
  ["met4", 2136.01, 0.80], ["met4", 2163.15, 0.80], ["met4", 2190.29, 0.80], ["met4", 2217.43, 0.80],
  ["met4", 2244.57, 0.80], ["met4", 2271.71, 0.80], ["met4", 2298.85, 0.80], ["met4", 2325.99, 0.80],
  ["met4", 2353.13, 0.80], ["met4", 2380.27, 0.80], ["met4", 2407.41, 0.80], ["met4", 2434.55, 0.80],
  ["met4", 2461.69, 0.80], ["met4", 2488.83, 0.80], ["met4", 2515.97, 0.80], ["met4", 2543.11, 0.80],
  ["met4", 2570.25, 0.80], ["met4", 2597.39, 0.80], ["met4", 2624.53, 0.80], ["met4", 2651.67, 0.80],
  ["met4", 2678.81, 0.80], ["met4", 2705.95, 0.80], ["met5", 0.80, 19.04], ["met5", 0.80, 46.24],
  ["met5", 0.80, 73.44], ["met5", 0.80, 100.64], ["met5", 0.80, 127.84], ["met5", 0.80, 155.04],
  ["met5", 0.80, 182.24], ["met5", 0.80, 209.44], ["met5", 0.80, 236.64], ["met5", 0.80, 263.84],
  ["met5", 0.80, 291.04], ["met5", 0.80, 318.24], ["met5", 0.80, 345.44], ["met5", 0.80, 372.64],
  ["met5", 0.80, 399.84], ["met5", 0.80, 427.04], ["met5", 0.80, 454.24], ["met5", 0.80, 481.44],
  ["met5", 0.80, 508.64], ["met5", 0.80, 535.84], ["met5", 0.80, 563.04], ["met5", 0.80, 590.24],
  ["met5", 0.80, 617.44], ["met5", 0.80, 644.64], ["met5", 0.80, 671.84], ["met5", 0.80, 699.04],
  ["met5", 0.80, 726.24], ["met5", 0.80, 753.44], ["met5", 0.80, 780.64], ["met5", 0.80, 807.84],
  ["met5", 0.80, 835.04], ["met5", 0.80, 862.24], ["met5", 0.80, 889.44], ["met5", 0.80, 916.64],
  ["met5", 0.80, 943.84], ["met5", 0.80, 971.04], ["met5", 0.80, 998.24], ["met5", 0.80, 1025.44],
  ["met5", 0.80, 1052.64], ["met5", 0.80, 1079.84], ["met5", 0.80, 1107.04], ["met5", 0.80, 1134.24],
  ["met5", 0.80, 1161.44], ["met5", 0.80, 1188.64], ["met5", 0.80, 1215.84], ["met5", 0.80, 1243.04],
  ["met5", 0.80, 1270.24], ["met5", 0.80, 1297.44], ["met5", 0.80, 1324.64], ["met5", 0.80, 1351.84],
  ["met5", 0.80, 1379.04], ["met5", 0.80, 1406.24], ["met5", 0.80, 1433.44], ["met5", 0.80, 1460.64],
  ["met5", 0.80, 1487.84], ["met5", 0.80, 1515.04], ["met5", 0.80, 1542.24], ["met5", 0.80, 1569.44],
  ["met5", 0.80, 1596.64], ["met5", 0.80, 1623.84], ["met5", 0.80, 1651.04], ["met5", 0.80, 1678.24],
  ["met5", 0.80, 1705.44], ["met5", 0.80, 1732.64], ["met5", 0.80, 1759.84], ["met5", 0.80, 1787.04],
  ["met5", 0.80, 1814.24], ["met5", 0.80, 1841.44], ["met5", 0.80, 1868.64], ["met5", 0.80, 1895.84],
  ["met5", 0.80, 1923.04], ["met5", 0.80, 1950.24], ["met5", 0.80, 1977.44], ["met5", 0.80, 2004.64],
  ["met5", 0.80, 2031.84], ["met5", 0.80, 2059.04], ["met5", 0.80, 2086.24], ["met5", 0.80, 2113.44],
  ["met5", 0.80, 2140.64], ["met5", 0.80, 2167.84], ["met5", 0.80, 2195.04], ["met5", 0.80, 2222.24],
  ["met5", 0.80, 2249.44], ["met5", 0.80, 2276.64], ["met5", 0.80, 2303.84], ["met5", 0.80, 2331.04],
  ["met5", 0.80, 2358.24], ["met5", 0.80, 2385.44], ["met5", 0.80, 2412.64], ["met5", 0.80, 2439.84],
  ["met5", 0.80, 2467.04], ["met5", 0.80, 2494.24], ["met5", 0.80, 2521.44], ["met5", 0.80, 2548.64],
  ["met5", 0.80, 2575.84], ["met5", 0.80, 2603.04], ["met5", 0.80, 2630.24], ["met5", 0.80, 2657.44],
  ["met5", 0.80, 2684.64], ["met5", 2710.90, 19.04], ["met5", 2710.90, 46.24], ["met5", 2710.90, 73.44],
  ["met5", 2710.90, 100.64], ["met5", 2710.90, 127.84], ["met5", 2710.90, 155.04], ["met5", 2710.90, 182.24],
  ["met5", 2710.90, 209.44], ["met5", 2710.90, 236.64], ["met5", 2710.90, 263.84], ["met5", 2710.90, 291.04],
  ["met5", 2710.90, 318.24], ["met5", 2710.90, 345.44], ["met5", 2710.90, 372.64], ["met5", 2710.90, 399.84],
  ["met5", 2710.90, 427.04], ["met5", 2710.90, 454.24], ["met5", 2710.90, 481.44], ["met5", 2710.90, 508.64],
  ["met5", 2710.90, 535.84], ["met5", 2710.90, 563.04], ["met5", 2710.90, 590.24], ["met5", 2710.90, 617.44],
  ["met5", 2710.90, 644.64], ["met5", 2710.90, 671.84], ["met5", 2710.90, 699.04], ["met5", 2710.90, 726.24],
  ["met5", 2710.90, 753.44], ["met5", 2710.90, 780.64], ["met5", 2710.90, 807.84], ["met5", 2710.90, 835.04],
  ["met5", 2710.90, 862.24], ["met5", 2710.90, 889.44], ["met5", 2710.90, 916.64], ["met5", 2710.90, 943.84],
  ["met5", 2710.90, 971.04], ["met5", 2710.90, 998.24], ["met5", 2710.90, 1025.44], ["met5", 2710.90, 1052.64],
  ["met5", 2710.90, 1079.84], ["met5", 2710.90, 1107.04], ["met5", 2710.90, 1134.24], ["met5", 2710.90, 1161.44],
  ["met5", 2710.90, 1188.64], ["met5", 2710.90, 1215.84], ["met5", 2710.90, 1243.04], ["met5", 2710.90, 1270.24],
  ["met5", 2710.90, 1297.44], ["met5", 2710.90, 1324.64], ["met5", 2710.90, 1351.84], ["met5", 2710.90, 1379.04],
  ["met5", 2710.90, 1406.24], ["met5", 2710.90, 1433.44], ["met5", 2710.90, 1460.64], ["met5", 2710.90, 1487.84],
  ["met5", 2710.90, 1515.04], ["met5", 2710.90, 1542.24], ["met5", 2710.90, 1569.44], ["met5", 2710.90, 1596.64],
  ["met5", 2710.90, 1623.84], ["met5", 2710.90, 1651.04], ["met5", 2710.90, 1678.24], ["met5", 2710.90, 1705.44],
  ["met5", 2710.90, 1732.64], ["met5", 2710.90, 1759.84], ["met5", 2710.90, 1787.04], ["met5", 2710.90, 1814.24],
  ["met5", 2710.90, 1841.44], ["met5", 2710.90, 1868.64], ["met5", 2710.90, 1895.84], ["met5", 2710.90, 1923.04],
  ["met5", 2710.90, 1950.24], ["met5", 2710.90, 1977.44], ["met5", 2710.90, 2004.64],
]

[[allow]]
what = "unread_input"
names = ["s_axis_tlast"]
reason = "configuration words stand alone and samples need no packet boundary, so the specification leaves TLAST on the input stream unused"
