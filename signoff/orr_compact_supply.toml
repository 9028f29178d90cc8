# ------------------------------------------------------------------------------
# orr_compact_supply.toml
# Supply feed points over the compact outline
# ------------------------------------------------------------------------------

# The chip top feeds the block where its TopMetal2 straps cross the block's
# TopMetal1 stripes. Over the compact die (1,874.88 x 1,224.72 um) the
# integration notes assume one strap of each supply at y = 162, 612 and
# 1,062 um, 450 um apart as over the product, so each stripe is fed at three
# points (stripes every 75.6 um, VDD from x = 66.78 um, VSS from x = 28.98 um).
[power]
sources.VDD = [
  ["TopMetal1", 66.78, 162.0], ["TopMetal1", 142.38, 162.0], ["TopMetal1", 217.98, 162.0], ["TopMetal1", 293.58, 162.0],
  ["TopMetal1", 369.18, 162.0], ["TopMetal1", 444.78, 162.0], ["TopMetal1", 520.38, 162.0], ["TopMetal1", 595.98, 162.0],
  ["TopMetal1", 671.58, 162.0], ["TopMetal1", 747.18, 162.0], ["TopMetal1", 822.78, 162.0], ["TopMetal1", 898.38, 162.0],
  ["TopMetal1", 973.98, 162.0], ["TopMetal1", 1049.58, 162.0], ["TopMetal1", 1125.18, 162.0], ["TopMetal1", 1200.78, 162.0],
  ["TopMetal1", 1276.38, 162.0], ["TopMetal1", 1351.98, 162.0], ["TopMetal1", 1427.58, 162.0], ["TopMetal1", 1503.18, 162.0],
  ["TopMetal1", 1578.78, 162.0], ["TopMetal1", 1654.38, 162.0], ["TopMetal1", 1729.98, 162.0], ["TopMetal1", 1805.58, 162.0],
  ["TopMetal1", 66.78, 612.0], ["TopMetal1", 142.38, 612.0], ["TopMetal1", 217.98, 612.0], ["TopMetal1", 293.58, 612.0],
  ["TopMetal1", 369.18, 612.0], ["TopMetal1", 444.78, 612.0], ["TopMetal1", 520.38, 612.0], ["TopMetal1", 595.98, 612.0],
  ["TopMetal1", 671.58, 612.0], ["TopMetal1", 747.18, 612.0], ["TopMetal1", 822.78, 612.0], ["TopMetal1", 898.38, 612.0],
  ["TopMetal1", 973.98, 612.0], ["TopMetal1", 1049.58, 612.0], ["TopMetal1", 1125.18, 612.0], ["TopMetal1", 1200.78, 612.0],
  ["TopMetal1", 1276.38, 612.0], ["TopMetal1", 1351.98, 612.0], ["TopMetal1", 1427.58, 612.0], ["TopMetal1", 1503.18, 612.0],
  ["TopMetal1", 1578.78, 612.0], ["TopMetal1", 1654.38, 612.0], ["TopMetal1", 1729.98, 612.0], ["TopMetal1", 1805.58, 612.0],
  ["TopMetal1", 66.78, 1062.0], ["TopMetal1", 142.38, 1062.0], ["TopMetal1", 217.98, 1062.0], ["TopMetal1", 293.58, 1062.0],
  ["TopMetal1", 369.18, 1062.0], ["TopMetal1", 444.78, 1062.0], ["TopMetal1", 520.38, 1062.0], ["TopMetal1", 595.98, 1062.0],
  ["TopMetal1", 671.58, 1062.0], ["TopMetal1", 747.18, 1062.0], ["TopMetal1", 822.78, 1062.0], ["TopMetal1", 898.38, 1062.0],
  ["TopMetal1", 973.98, 1062.0], ["TopMetal1", 1049.58, 1062.0], ["TopMetal1", 1125.18, 1062.0], ["TopMetal1", 1200.78, 1062.0],
  ["TopMetal1", 1276.38, 1062.0], ["TopMetal1", 1351.98, 1062.0], ["TopMetal1", 1427.58, 1062.0], ["TopMetal1", 1503.18, 1062.0],
  ["TopMetal1", 1578.78, 1062.0], ["TopMetal1", 1654.38, 1062.0], ["TopMetal1", 1729.98, 1062.0], ["TopMetal1", 1805.58, 1062.0],
]
sources.VSS = [
  ["TopMetal1", 28.98, 162.0], ["TopMetal1", 104.58, 162.0], ["TopMetal1", 180.18, 162.0], ["TopMetal1", 255.78, 162.0],
  ["TopMetal1", 331.38, 162.0], ["TopMetal1", 406.98, 162.0], ["TopMetal1", 482.58, 162.0], ["TopMetal1", 558.18, 162.0],
  ["TopMetal1", 633.78, 162.0], ["TopMetal1", 709.38, 162.0], ["TopMetal1", 784.98, 162.0], ["TopMetal1", 860.58, 162.0],
  ["TopMetal1", 936.18, 162.0], ["TopMetal1", 1011.78, 162.0], ["TopMetal1", 1087.38, 162.0], ["TopMetal1", 1162.98, 162.0],
  ["TopMetal1", 1238.58, 162.0], ["TopMetal1", 1314.18, 162.0], ["TopMetal1", 1389.78, 162.0], ["TopMetal1", 1465.38, 162.0],
  ["TopMetal1", 1540.98, 162.0], ["TopMetal1", 1616.58, 162.0], ["TopMetal1", 1692.18, 162.0], ["TopMetal1", 1767.78, 162.0],
  ["TopMetal1", 1843.38, 162.0], ["TopMetal1", 28.98, 612.0], ["TopMetal1", 104.58, 612.0], ["TopMetal1", 180.18, 612.0],
  ["TopMetal1", 255.78, 612.0], ["TopMetal1", 331.38, 612.0], ["TopMetal1", 406.98, 612.0], ["TopMetal1", 482.58, 612.0],
  ["TopMetal1", 558.18, 612.0], ["TopMetal1", 633.78, 612.0], ["TopMetal1", 709.38, 612.0], ["TopMetal1", 784.98, 612.0],
  ["TopMetal1", 860.58, 612.0], ["TopMetal1", 936.18, 612.0], ["TopMetal1", 1011.78, 612.0], ["TopMetal1", 1087.38, 612.0],
  ["TopMetal1", 1162.98, 612.0], ["TopMetal1", 1238.58, 612.0], ["TopMetal1", 1314.18, 612.0], ["TopMetal1", 1389.78, 612.0],
  ["TopMetal1", 1465.38, 612.0], ["TopMetal1", 1540.98, 612.0], ["TopMetal1", 1616.58, 612.0], ["TopMetal1", 1692.18, 612.0],
  ["TopMetal1", 1767.78, 612.0], ["TopMetal1", 1843.38, 612.0], ["TopMetal1", 28.98, 1062.0], ["TopMetal1", 104.58, 1062.0],
  ["TopMetal1", 180.18, 1062.0], ["TopMetal1", 255.78, 1062.0], ["TopMetal1", 331.38, 1062.0], ["TopMetal1", 406.98, 1062.0],
  ["TopMetal1", 482.58, 1062.0], ["TopMetal1", 558.18, 1062.0], ["TopMetal1", 633.78, 1062.0], ["TopMetal1", 709.38, 1062.0],
  ["TopMetal1", 784.98, 1062.0], ["TopMetal1", 860.58, 1062.0], ["TopMetal1", 936.18, 1062.0], ["TopMetal1", 1011.78, 1062.0],
  ["TopMetal1", 1087.38, 1062.0], ["TopMetal1", 1162.98, 1062.0], ["TopMetal1", 1238.58, 1062.0], ["TopMetal1", 1314.18, 1062.0],
  ["TopMetal1", 1389.78, 1062.0], ["TopMetal1", 1465.38, 1062.0], ["TopMetal1", 1540.98, 1062.0], ["TopMetal1", 1616.58, 1062.0],
  ["TopMetal1", 1692.18, 1062.0], ["TopMetal1", 1767.78, 1062.0], ["TopMetal1", 1843.38, 1062.0],
]
