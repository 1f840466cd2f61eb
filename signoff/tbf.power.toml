# ============================================================================
# tbf.power.toml: IR analysis feed points, written by scripts/power_sources.tcl
# ============================================================================
[power]
workload = "test=workload"
sources.VDD = [
  ["TopMetal1", 875.96, 25.00],
  ["TopMetal1", 875.96, 125.00],
  ["TopMetal1", 875.96, 225.00],
  ["TopMetal1", 875.96, 325.00],
  ["TopMetal1", 875.96, 425.00],
  ["TopMetal1", 875.96, 525.00],
  ["TopMetal1", 875.96, 625.00],
  ["TopMetal1", 875.96, 725.00],
  ["TopMetal1", 875.96, 825.00],
  ["TopMetal1", 875.96, 925.00],
  ["TopMetal1", 875.96, 1025.00],
  ["TopMetal1", 875.96, 1125.00],
  ["TopMetal1", 875.96, 1225.00],
  ["TopMetal1", 875.96, 1325.00],
  ["TopMetal1", 875.96, 1425.00],
  ["TopMetal1", 875.96, 1525.00],
  ["TopMetal1", 875.96, 1625.00],
  ["TopMetal1", 875.96, 1725.00],
  ["TopMetal1", 875.96, 1825.00],
  ["TopMetal1", 800.36, 25.00],
  ["TopMetal1", 800.36, 125.00],
  ["TopMetal1", 800.36, 225.00],
  ["TopMetal1", 800.36, 325.00],
  ["TopMetal1", 800.36, 425.00],
  ["TopMetal1", 800.36, 525.00],
  ["TopMetal1", 800.36, 625.00],
  ["TopMetal1", 800.36, 725.00],
  ["TopMetal1", 800.36, 825.00],
  ["TopMetal1", 800.36, 925.00],
  ["TopMetal1", 800.36, 1025.00],
  ["TopMetal1", 800.36, 1125.00],
  ["TopMetal1", 800.36, 1225.00],
  ["TopMetal1", 800.36, 1325.00],
  ["TopMetal1", 800.36, 1425.00],
  ["TopMetal1", 800.36, 1525.00],
  ["TopMetal1", 800.36, 1625.00],
  ["TopMetal1", 800.36, 1725.00],
  ["TopMetal1", 800.36, 1825.00],
  ["TopMetal1", 724.76, 25.00],
  ["TopMetal1", 724.76, 125.00],
  ["TopMetal1", 724.76, 225.00],
  ["TopMetal1", 724.76, 325.00],
  ["TopMetal1", 724.76, 425.00],
  ["TopMetal1", 724.76, 525.00],
  ["TopMetal1", 724.76, 625.00],
  ["TopMetal1", 724.76, 725.00],
  ["TopMetal1", 724.76, 825.00],
  ["TopMetal1", 724.76, 925.00],
  ["TopMetal1", 724.76, 1025.00],
  ["TopMetal1", 724.76, 1125.00],
  ["TopMetal1", 724.76, 1225.00],
  ["TopMetal1", 724.76, 1325.00],
  ["TopMetal1", 724.76, 1425.00],
  ["TopMetal1", 724.76, 1525.00],
  ["TopMetal1", 724.76, 1625.00],
  ["TopMetal1", 724.76, 1725.00],
  ["TopMetal1", 724.76, 1825.00],
  ["TopMetal1", 649.16, 25.00],
  ["TopMetal1", 649.16, 125.00],
  ["TopMetal1", 649.16, 225.00],
  ["TopMetal1", 649.16, 325.00],
  ["TopMetal1", 649.16, 425.00],
  ["TopMetal1", 649.16, 525.00],
  ["TopMetal1", 649.16, 625.00],
  ["TopMetal1", 649.16, 725.00],
  ["TopMetal1", 649.16, 825.00],
  ["TopMetal1", 649.16, 925.00],
  ["TopMetal1", 649.16, 1025.00],
  ["TopMetal1", 649.16, 1125.00],
  ["TopMetal1", 649.16, 1225.00],
  ["TopMetal1", 649.16, 1325.00],
  ["TopMetal1", 649.16, 1425.00],
  ["TopMetal1", 649.16, 1525.00],
  ["TopMetal1", 649.16, 1625.00],
  ["TopMetal1", 649.16, 1725.00],
  ["TopMetal1", 649.16, 1825.00],
  ["TopMetal1", 573.56, 25.00],
  ["TopMetal1", 573.56, 125.00],
  ["TopMetal1", 573.56, 225.00],
  ["TopMetal1", 573.56, 325.00],
  ["TopMetal1", 573.56, 425.00],
  ["TopMetal1", 573.56, 525.00],
  ["TopMetal1", 573.56, 625.00],
  ["TopMetal1", 573.56, 725.00],
  ["TopMetal1", 573.56, 825.00],
  ["TopMetal1", 573.56, 925.00],
  ["TopMetal1", 573.56, 1025.00],
  ["TopMetal1", 573.56, 1125.00],
  ["TopMetal1", 573.56, 1225.00],
  ["TopMetal1", 573.56, 1325.00],
  ["TopMetal1", 573.56, 1425.00],
  ["TopMetal1", 573.56, 1525.00],
  ["TopMetal1", 573.56, 1625.00],
  ["TopMetal1", 573.56, 1725.00],
  ["TopMetal1", 573.56, 1825.00],
  ["TopMetal1", 497.96, 25.00],
  ["TopMetal1", 497.96, 125.00],
  ["TopMetal1", 497.96, 225.00],
  ["TopMetal1", 497.96, 325.00],
  ["TopMetal1", 497.96, 425.00],
  ["TopMetal1", 497.96, 525.00],
  ["TopMetal1", 497.96, 625.00],
  ["TopMetal1", 497.96, 725.00],
  ["TopMetal1", 497.96, 825.00],
  ["TopMetal1", 497.96, 925.00],
  ["TopMetal1", 497.96, 1025.00],
  ["TopMetal1", 497.96, 1125.00],
  ["TopMetal1", 497.96, 1225.00],
  ["TopMetal1", 497.96, 1325.00],
  ["TopMetal1", 497.96, 1425.00],
  ["TopMetal1", 497.96, 1525.00],
  ["TopMetal1", 497.96, 1625.00],
  ["TopMetal1", 497.96, 1725.00],
  ["TopMetal1", 497.96, 1825.00],
  ["TopMetal1", 422.36, 25.00],
  ["TopMetal1", 422.36, 125.00],
  ["TopMetal1", 422.36, 225.00],
  ["TopMetal1", 422.36, 325.00],
  ["TopMetal1", 422.36, 425.00],
  ["TopMetal1", 422.36, 525.00],
  ["TopMetal1", 422.36, 625.00],
  ["TopMetal1", 422.36, 725.00],
  ["TopMetal1", 422.36, 825.00],
  ["TopMetal1", 422.36, 925.00],
  ["TopMetal1", 422.36, 1025.00],
  ["TopMetal1", 422.36, 1125.00],
  ["TopMetal1", 422.36, 1225.00],
  ["TopMetal1", 422.36, 1325.00],
  ["TopMetal1", 422.36, 1425.00],
  ["TopMetal1", 422.36, 1525.00],
  ["TopMetal1", 422.36, 1625.00],
  ["TopMetal1", 422.36, 1725.00],
  ["TopMetal1", 422.36, 1825.00],
  ["TopMetal1", 346.76, 25.00],
  ["TopMetal1", 346.76, 125.00],
  ["TopMetal1", 346.76, 225.00],
  ["TopMetal1", 346.76, 325.00],
  ["TopMetal1", 346.76, 425.00],
  ["TopMetal1", 346.76, 525.00],
  ["TopMetal1", 346.76, 625.00],
  ["TopMetal1", 346.76, 725.00],
  ["TopMetal1", 346.76, 825.00],
  ["TopMetal1", 346.76, 925.00],
  ["TopMetal1", 346.76, 1025.00],
  ["TopMetal1", 346.76, 1125.00],
  ["TopMetal1", 346.76, 1225.00],
  ["TopMetal1", 346.76, 1325.00],
  ["TopMetal1", 346.76, 1425.00],
  ["TopMetal1", 346.76, 1525.00],
  ["TopMetal1", 346.76, 1625.00],
  ["TopMetal1", 346.76, 1725.00],
  ["TopMetal1", 346.76, 1825.00],
  ["TopMetal1", 271.16, 25.00],
  ["TopMetal1", 271.16, 125.00],
  ["TopMetal1", 271.16, 225.00],
  ["TopMetal1", 271.16, 325.00],
  ["TopMetal1", 271.16, 425.00],
  ["TopMetal1", 271.16, 525.00],
  ["TopMetal1", 271.16, 625.00],
  ["TopMetal1", 271.16, 725.00],
  ["TopMetal1", 271.16, 825.00],
  ["TopMetal1", 271.16, 925.00],
  ["TopMetal1", 271.16, 1025.00],
  ["TopMetal1", 271.16, 1125.00],
  ["TopMetal1", 271.16, 1225.00],
  ["TopMetal1", 271.16, 1325.00],
  ["TopMetal1", 271.16, 1425.00],
  ["TopMetal1", 271.16, 1525.00],
  ["TopMetal1", 271.16, 1625.00],
  ["TopMetal1", 271.16, 1725.00],
  ["TopMetal1", 271.16, 1825.00],
  ["TopMetal1", 195.56, 25.00],
  ["TopMetal1", 195.56, 125.00],
  ["TopMetal1", 195.56, 225.00],
  ["TopMetal1", 195.56, 325.00],
  ["TopMetal1", 195.56, 425.00],
  ["TopMetal1", 195.56, 525.00],
  ["TopMetal1", 195.56, 625.00],
  ["TopMetal1", 195.56, 725.00],
  ["TopMetal1", 195.56, 825.00],
  ["TopMetal1", 195.56, 925.00],
  ["TopMetal1", 195.56, 1025.00],
  ["TopMetal1", 195.56, 1125.00],
  ["TopMetal1", 195.56, 1225.00],
  ["TopMetal1", 195.56, 1325.00],
  ["TopMetal1", 195.56, 1425.00],
  ["TopMetal1", 195.56, 1525.00],
  ["TopMetal1", 195.56, 1625.00],
  ["TopMetal1", 195.56, 1725.00],
  ["TopMetal1", 195.56, 1825.00],
  ["TopMetal1", 1103.19, 25.00],
  ["TopMetal1", 1103.19, 125.00],
  ["TopMetal1", 1103.19, 225.00],
  ["TopMetal1", 1103.19, 325.00],
  ["TopMetal1", 1103.19, 425.00],
  ["TopMetal1", 1103.19, 525.00],
  ["TopMetal1", 1103.19, 625.00],
  ["TopMetal1", 1103.19, 725.00],
  ["TopMetal1", 1103.19, 825.00],
  ["TopMetal1", 1103.19, 925.00],
  ["TopMetal1", 1103.19, 1025.00],
  ["TopMetal1", 1103.19, 1125.00],
  ["TopMetal1", 1103.19, 1225.00],
  ["TopMetal1", 1103.19, 1325.00],
  ["TopMetal1", 1103.19, 1425.00],
  ["TopMetal1", 1103.19, 1525.00],
  ["TopMetal1", 1103.19, 1625.00],
  ["TopMetal1", 1103.19, 1725.00],
  ["TopMetal1", 1103.19, 1825.00],
  ["TopMetal1", 46.74, 25.00],
  ["TopMetal1", 46.74, 125.00],
  ["TopMetal1", 46.74, 225.00],
  ["TopMetal1", 46.74, 325.00],
  ["TopMetal1", 46.74, 425.00],
  ["TopMetal1", 46.74, 525.00],
  ["TopMetal1", 46.74, 625.00],
  ["TopMetal1", 46.74, 725.00],
  ["TopMetal1", 46.74, 825.00],
  ["TopMetal1", 46.74, 925.00],
  ["TopMetal1", 46.74, 1025.00],
  ["TopMetal1", 46.74, 1125.00],
  ["TopMetal1", 46.74, 1225.00],
  ["TopMetal1", 46.74, 1325.00],
  ["TopMetal1", 46.74, 1425.00],
  ["TopMetal1", 46.74, 1525.00],
  ["TopMetal1", 46.74, 1625.00],
  ["TopMetal1", 46.74, 1725.00],
  ["TopMetal1", 46.74, 1825.00],
  ["TopMetal1", 1031.52, 25.00],
  ["TopMetal1", 1031.52, 125.00],
  ["TopMetal1", 1031.52, 225.00],
  ["TopMetal1", 1031.52, 325.00],
  ["TopMetal1", 1031.52, 425.00],
  ["TopMetal1", 1031.52, 525.00],
  ["TopMetal1", 1031.52, 625.00],
  ["TopMetal1", 1031.52, 725.00],
  ["TopMetal1", 1031.52, 825.00],
  ["TopMetal1", 1031.52, 925.00],
  ["TopMetal1", 1031.52, 1025.00],
  ["TopMetal1", 1031.52, 1125.00],
  ["TopMetal1", 1031.52, 1225.00],
  ["TopMetal1", 1031.52, 1325.00],
  ["TopMetal1", 1031.52, 1425.00],
  ["TopMetal1", 1031.52, 1525.00],
  ["TopMetal1", 1031.52, 1625.00],
  ["TopMetal1", 1031.52, 1725.00],
  ["TopMetal1", 1031.52, 1825.00],
  ["TopMetal1", 973.17, 25.00],
  ["TopMetal1", 973.17, 125.00],
  ["TopMetal1", 973.17, 225.00],
  ["TopMetal1", 973.17, 325.00],
  ["TopMetal1", 973.17, 425.00],
  ["TopMetal1", 973.17, 525.00],
  ["TopMetal1", 973.17, 625.00],
  ["TopMetal1", 973.17, 725.00],
  ["TopMetal1", 973.17, 825.00],
  ["TopMetal1", 973.17, 925.00],
  ["TopMetal1", 973.17, 1025.00],
  ["TopMetal1", 973.17, 1125.00],
  ["TopMetal1", 973.17, 1225.00],
  ["TopMetal1", 973.17, 1325.00],
  ["TopMetal1", 973.17, 1425.00],
  ["TopMetal1", 973.17, 1525.00],
  ["TopMetal1", 973.17, 1625.00],
  ["TopMetal1", 973.17, 1725.00],
  ["TopMetal1", 973.17, 1825.00],
  ["TopMetal1", 109.45, 25.00],
  ["TopMetal1", 109.45, 125.00],
  ["TopMetal1", 109.45, 225.00],
  ["TopMetal1", 109.45, 325.00],
  ["TopMetal1", 109.45, 425.00],
  ["TopMetal1", 109.45, 525.00],
  ["TopMetal1", 109.45, 625.00],
  ["TopMetal1", 109.45, 725.00],
  ["TopMetal1", 109.45, 825.00],
  ["TopMetal1", 109.45, 925.00],
  ["TopMetal1", 109.45, 1025.00],
  ["TopMetal1", 109.45, 1125.00],
  ["TopMetal1", 109.45, 1225.00],
  ["TopMetal1", 109.45, 1325.00],
  ["TopMetal1", 109.45, 1425.00],
  ["TopMetal1", 109.45, 1525.00],
  ["TopMetal1", 109.45, 1625.00],
  ["TopMetal1", 109.45, 1725.00],
  ["TopMetal1", 109.45, 1825.00]
]
sources.VSS = [
  ["TopMetal1", 913.76, 75.00],
  ["TopMetal1", 913.76, 175.00],
  ["TopMetal1", 913.76, 275.00],
  ["TopMetal1", 913.76, 375.00],
  ["TopMetal1", 913.76, 475.00],
  ["TopMetal1", 913.76, 575.00],
  ["TopMetal1", 913.76, 675.00],
  ["TopMetal1", 913.76, 775.00],
  ["TopMetal1", 913.76, 875.00],
  ["TopMetal1", 913.76, 975.00],
  ["TopMetal1", 913.76, 1075.00],
  ["TopMetal1", 913.76, 1175.00],
  ["TopMetal1", 913.76, 1275.00],
  ["TopMetal1", 913.76, 1375.00],
  ["TopMetal1", 913.76, 1475.00],
  ["TopMetal1", 913.76, 1575.00],
  ["TopMetal1", 913.76, 1675.00],
  ["TopMetal1", 913.76, 1775.00],
  ["TopMetal1", 838.16, 75.00],
  ["TopMetal1", 838.16, 175.00],
  ["TopMetal1", 838.16, 275.00],
  ["TopMetal1", 838.16, 375.00],
  ["TopMetal1", 838.16, 475.00],
  ["TopMetal1", 838.16, 575.00],
  ["TopMetal1", 838.16, 675.00],
  ["TopMetal1", 838.16, 775.00],
  ["TopMetal1", 838.16, 875.00],
  ["TopMetal1", 838.16, 975.00],
  ["TopMetal1", 838.16, 1075.00],
  ["TopMetal1", 838.16, 1175.00],
  ["TopMetal1", 838.16, 1275.00],
  ["TopMetal1", 838.16, 1375.00],
  ["TopMetal1", 838.16, 1475.00],
  ["TopMetal1", 838.16, 1575.00],
  ["TopMetal1", 838.16, 1675.00],
  ["TopMetal1", 838.16, 1775.00],
  ["TopMetal1", 762.56, 75.00],
  ["TopMetal1", 762.56, 175.00],
  ["TopMetal1", 762.56, 275.00],
  ["TopMetal1", 762.56, 375.00],
  ["TopMetal1", 762.56, 475.00],
  ["TopMetal1", 762.56, 575.00],
  ["TopMetal1", 762.56, 675.00],
  ["TopMetal1", 762.56, 775.00],
  ["TopMetal1", 762.56, 875.00],
  ["TopMetal1", 762.56, 975.00],
  ["TopMetal1", 762.56, 1075.00],
  ["TopMetal1", 762.56, 1175.00],
  ["TopMetal1", 762.56, 1275.00],
  ["TopMetal1", 762.56, 1375.00],
  ["TopMetal1", 762.56, 1475.00],
  ["TopMetal1", 762.56, 1575.00],
  ["TopMetal1", 762.56, 1675.00],
  ["TopMetal1", 762.56, 1775.00],
  ["TopMetal1", 686.96, 75.00],
  ["TopMetal1", 686.96, 175.00],
  ["TopMetal1", 686.96, 275.00],
  ["TopMetal1", 686.96, 375.00],
  ["TopMetal1", 686.96, 475.00],
  ["TopMetal1", 686.96, 575.00],
  ["TopMetal1", 686.96, 675.00],
  ["TopMetal1", 686.96, 775.00],
  ["TopMetal1", 686.96, 875.00],
  ["TopMetal1", 686.96, 975.00],
  ["TopMetal1", 686.96, 1075.00],
  ["TopMetal1", 686.96, 1175.00],
  ["TopMetal1", 686.96, 1275.00],
  ["TopMetal1", 686.96, 1375.00],
  ["TopMetal1", 686.96, 1475.00],
  ["TopMetal1", 686.96, 1575.00],
  ["TopMetal1", 686.96, 1675.00],
  ["TopMetal1", 686.96, 1775.00],
  ["TopMetal1", 611.36, 75.00],
  ["TopMetal1", 611.36, 175.00],
  ["TopMetal1", 611.36, 275.00],
  ["TopMetal1", 611.36, 375.00],
  ["TopMetal1", 611.36, 475.00],
  ["TopMetal1", 611.36, 575.00],
  ["TopMetal1", 611.36, 675.00],
  ["TopMetal1", 611.36, 775.00],
  ["TopMetal1", 611.36, 875.00],
  ["TopMetal1", 611.36, 975.00],
  ["TopMetal1", 611.36, 1075.00],
  ["TopMetal1", 611.36, 1175.00],
  ["TopMetal1", 611.36, 1275.00],
  ["TopMetal1", 611.36, 1375.00],
  ["TopMetal1", 611.36, 1475.00],
  ["TopMetal1", 611.36, 1575.00],
  ["TopMetal1", 611.36, 1675.00],
  ["TopMetal1", 611.36, 1775.00],
  ["TopMetal1", 535.76, 75.00],
  ["TopMetal1", 535.76, 175.00],
  ["TopMetal1", 535.76, 275.00],
  ["TopMetal1", 535.76, 375.00],
  ["TopMetal1", 535.76, 475.00],
  ["TopMetal1", 535.76, 575.00],
  ["TopMetal1", 535.76, 675.00],
  ["TopMetal1", 535.76, 775.00],
  ["TopMetal1", 535.76, 875.00],
  ["TopMetal1", 535.76, 975.00],
  ["TopMetal1", 535.76, 1075.00],
  ["TopMetal1", 535.76, 1175.00],
  ["TopMetal1", 535.76, 1275.00],
  ["TopMetal1", 535.76, 1375.00],
  ["TopMetal1", 535.76, 1475.00],
  ["TopMetal1", 535.76, 1575.00],
  ["TopMetal1", 535.76, 1675.00],
  ["TopMetal1", 535.76, 1775.00],
  ["TopMetal1", 460.16, 75.00],
  ["TopMetal1", 460.16, 175.00],
  ["TopMetal1", 460.16, 275.00],
  ["TopMetal1", 460.16, 375.00],
  ["TopMetal1", 460.16, 475.00],
  ["TopMetal1", 460.16, 575.00],
  ["TopMetal1", 460.16, 675.00],
  ["TopMetal1", 460.16, 775.00],
  ["TopMetal1", 460.16, 875.00],
  ["TopMetal1", 460.16, 975.00],
  ["TopMetal1", 460.16, 1075.00],
  ["TopMetal1", 460.16, 1175.00],
  ["TopMetal1", 460.16, 1275.00],
  ["TopMetal1", 460.16, 1375.00],
  ["TopMetal1", 460.16, 1475.00],
  ["TopMetal1", 460.16, 1575.00],
  ["TopMetal1", 460.16, 1675.00],
  ["TopMetal1", 460.16, 1775.00],
  ["TopMetal1", 384.56, 75.00],
  ["TopMetal1", 384.56, 175.00],
  ["TopMetal1", 384.56, 275.00],
  ["TopMetal1", 384.56, 375.00],
  ["TopMetal1", 384.56, 475.00],
  ["TopMetal1", 384.56, 575.00],
  ["TopMetal1", 384.56, 675.00],
  ["TopMetal1", 384.56, 775.00],
  ["TopMetal1", 384.56, 875.00],
  ["TopMetal1", 384.56, 975.00],
  ["TopMetal1", 384.56, 1075.00],
  ["TopMetal1", 384.56, 1175.00],
  ["TopMetal1", 384.56, 1275.00],
  ["TopMetal1", 384.56, 1375.00],
  ["TopMetal1", 384.56, 1475.00],
  ["TopMetal1", 384.56, 1575.00],
  ["TopMetal1", 384.56, 1675.00],
  ["TopMetal1", 384.56, 1775.00],
  ["TopMetal1", 308.96, 75.00],
  ["TopMetal1", 308.96, 175.00],
  ["TopMetal1", 308.96, 275.00],
  ["TopMetal1", 308.96, 375.00],
  ["TopMetal1", 308.96, 475.00],
  ["TopMetal1", 308.96, 575.00],
  ["TopMetal1", 308.96, 675.00],
  ["TopMetal1", 308.96, 775.00],
  ["TopMetal1", 308.96, 875.00],
  ["TopMetal1", 308.96, 975.00],
  ["TopMetal1", 308.96, 1075.00],
  ["TopMetal1", 308.96, 1175.00],
  ["TopMetal1", 308.96, 1275.00],
  ["TopMetal1", 308.96, 1375.00],
  ["TopMetal1", 308.96, 1475.00],
  ["TopMetal1", 308.96, 1575.00],
  ["TopMetal1", 308.96, 1675.00],
  ["TopMetal1", 308.96, 1775.00],
  ["TopMetal1", 233.36, 75.00],
  ["TopMetal1", 233.36, 175.00],
  ["TopMetal1", 233.36, 275.00],
  ["TopMetal1", 233.36, 375.00],
  ["TopMetal1", 233.36, 475.00],
  ["TopMetal1", 233.36, 575.00],
  ["TopMetal1", 233.36, 675.00],
  ["TopMetal1", 233.36, 775.00],
  ["TopMetal1", 233.36, 875.00],
  ["TopMetal1", 233.36, 975.00],
  ["TopMetal1", 233.36, 1075.00],
  ["TopMetal1", 233.36, 1175.00],
  ["TopMetal1", 233.36, 1275.00],
  ["TopMetal1", 233.36, 1375.00],
  ["TopMetal1", 233.36, 1475.00],
  ["TopMetal1", 233.36, 1575.00],
  ["TopMetal1", 233.36, 1675.00],
  ["TopMetal1", 233.36, 1775.00],
  ["TopMetal1", 157.76, 75.00],
  ["TopMetal1", 157.76, 175.00],
  ["TopMetal1", 157.76, 275.00],
  ["TopMetal1", 157.76, 375.00],
  ["TopMetal1", 157.76, 475.00],
  ["TopMetal1", 157.76, 575.00],
  ["TopMetal1", 157.76, 675.00],
  ["TopMetal1", 157.76, 775.00],
  ["TopMetal1", 157.76, 875.00],
  ["TopMetal1", 157.76, 975.00],
  ["TopMetal1", 157.76, 1075.00],
  ["TopMetal1", 157.76, 1175.00],
  ["TopMetal1", 157.76, 1275.00],
  ["TopMetal1", 157.76, 1375.00],
  ["TopMetal1", 157.76, 1475.00],
  ["TopMetal1", 157.76, 1575.00],
  ["TopMetal1", 157.76, 1675.00],
  ["TopMetal1", 157.76, 1775.00],
  ["TopMetal1", 1076.49, 75.00],
  ["TopMetal1", 1076.49, 175.00],
  ["TopMetal1", 1076.49, 275.00],
  ["TopMetal1", 1076.49, 375.00],
  ["TopMetal1", 1076.49, 475.00],
  ["TopMetal1", 1076.49, 575.00],
  ["TopMetal1", 1076.49, 675.00],
  ["TopMetal1", 1076.49, 775.00],
  ["TopMetal1", 1076.49, 875.00],
  ["TopMetal1", 1076.49, 975.00],
  ["TopMetal1", 1076.49, 1075.00],
  ["TopMetal1", 1076.49, 1175.00],
  ["TopMetal1", 1076.49, 1275.00],
  ["TopMetal1", 1076.49, 1375.00],
  ["TopMetal1", 1076.49, 1475.00],
  ["TopMetal1", 1076.49, 1575.00],
  ["TopMetal1", 1076.49, 1675.00],
  ["TopMetal1", 1076.49, 1775.00],
  ["TopMetal1", 69.47, 75.00],
  ["TopMetal1", 69.47, 175.00],
  ["TopMetal1", 69.47, 275.00],
  ["TopMetal1", 69.47, 375.00],
  ["TopMetal1", 69.47, 475.00],
  ["TopMetal1", 69.47, 575.00],
  ["TopMetal1", 69.47, 675.00],
  ["TopMetal1", 69.47, 775.00],
  ["TopMetal1", 69.47, 875.00],
  ["TopMetal1", 69.47, 975.00],
  ["TopMetal1", 69.47, 1075.00],
  ["TopMetal1", 69.47, 1175.00],
  ["TopMetal1", 69.47, 1275.00],
  ["TopMetal1", 69.47, 1375.00],
  ["TopMetal1", 69.47, 1475.00],
  ["TopMetal1", 69.47, 1575.00],
  ["TopMetal1", 69.47, 1675.00],
  ["TopMetal1", 69.47, 1775.00]
]
