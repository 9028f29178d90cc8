# ------------------------------------------------------------------------------
# orr_product_supply.toml
# Supply feed points over the product outline
# ------------------------------------------------------------------------------

# The chip top feeds the block where its TopMetal2 straps cross the block's
# TopMetal1 stripes. The integration notes assume one strap of each supply at
# y = 230, 680 and 1,130 um over the block, 450 um apart, so each stripe is fed
# at three points (stripes every 75.6 um, VDD from x = 66.78 um, VSS from
# x = 28.98 um).
[power]
sources.VDD = [
  ["TopMetal1", 66.78, 230.0], ["TopMetal1", 142.38, 230.0], ["TopMetal1", 217.98, 230.0], ["TopMetal1", 293.58, 230.0],
  ["TopMetal1", 369.18, 230.0], ["TopMetal1", 444.78, 230.0], ["TopMetal1", 520.38, 230.0], ["TopMetal1", 595.98, 230.0],
  ["TopMetal1", 671.58, 230.0], ["TopMetal1", 747.18, 230.0], ["TopMetal1", 822.78, 230.0], ["TopMetal1", 898.38, 230.0],
  ["TopMetal1", 973.98, 230.0], ["TopMetal1", 1049.58, 230.0], ["TopMetal1", 1125.18, 230.0], ["TopMetal1", 1200.78, 230.0],
  ["TopMetal1", 1276.38, 230.0], ["TopMetal1", 1351.98, 230.0], ["TopMetal1", 1427.58, 230.0], ["TopMetal1", 1503.18, 230.0],
  ["TopMetal1", 1578.78, 230.0], ["TopMetal1", 1654.38, 230.0], ["TopMetal1", 1729.98, 230.0], ["TopMetal1", 1805.58, 230.0],
  ["TopMetal1", 1881.18, 230.0], ["TopMetal1", 1956.78, 230.0], ["TopMetal1", 2032.38, 230.0], ["TopMetal1", 66.78, 680.0],
  ["TopMetal1", 142.38, 680.0], ["TopMetal1", 217.98, 680.0], ["TopMetal1", 293.58, 680.0], ["TopMetal1", 369.18, 680.0],
  ["TopMetal1", 444.78, 680.0], ["TopMetal1", 520.38, 680.0], ["TopMetal1", 595.98, 680.0], ["TopMetal1", 671.58, 680.0],
  ["TopMetal1", 747.18, 680.0], ["TopMetal1", 822.78, 680.0], ["TopMetal1", 898.38, 680.0], ["TopMetal1", 973.98, 680.0],
  ["TopMetal1", 1049.58, 680.0], ["TopMetal1", 1125.18, 680.0], ["TopMetal1", 1200.78, 680.0], ["TopMetal1", 1276.38, 680.0],
  ["TopMetal1", 1351.98, 680.0], ["TopMetal1", 1427.58, 680.0], ["TopMetal1", 1503.18, 680.0], ["TopMetal1", 1578.78, 680.0],
  ["TopMetal1", 1654.38, 680.0], ["TopMetal1", 1729.98, 680.0], ["TopMetal1", 1805.58, 680.0], ["TopMetal1", 1881.18, 680.0],
  ["TopMetal1", 1956.78, 680.0], ["TopMetal1", 2032.38, 680.0], ["TopMetal1", 66.78, 1130.0], ["TopMetal1", 142.38, 1130.0],
  ["TopMetal1", 217.98, 1130.0], ["TopMetal1", 293.58, 1130.0], ["TopMetal1", 369.18, 1130.0], ["TopMetal1", 444.78, 1130.0],
  ["TopMetal1", 520.38, 1130.0], ["TopMetal1", 595.98, 1130.0], ["TopMetal1", 671.58, 1130.0], ["TopMetal1", 747.18, 1130.0],
  ["TopMetal1", 822.78, 1130.0], ["TopMetal1", 898.38, 1130.0], ["TopMetal1", 973.98, 1130.0], ["TopMetal1", 1049.58, 1130.0],
  ["TopMetal1", 1125.18, 1130.0], ["TopMetal1", 1200.78, 1130.0], ["TopMetal1", 1276.38, 1130.0], ["TopMetal1", 1351.98, 1130.0],
  ["TopMetal1", 1427.58, 1130.0], ["TopMetal1", 1503.18, 1130.0], ["TopMetal1", 1578.78, 1130.0], ["TopMetal1", 1654.38, 1130.0],
  ["TopMetal1", 1729.98, 1130.0], ["TopMetal1", 1805.58, 1130.0], ["TopMetal1", 1881.18, 1130.0], ["TopMetal1", 1956.78, 1130.0],
  ["TopMetal1", 2032.38, 1130.0],
]
sources.VSS = [
  ["TopMetal1", 28.98, 230.0], ["TopMetal1", 104.58, 230.0], ["TopMetal1", 180.18, 230.0], ["TopMetal1", 255.78, 230.0],
  ["TopMetal1", 331.38, 230.0], ["TopMetal1", 406.98, 230.0], ["TopMetal1", 482.58, 230.0], ["TopMetal1", 558.18, 230.0],
  ["TopMetal1", 633.78, 230.0], ["TopMetal1", 709.38, 230.0], ["TopMetal1", 784.98, 230.0], ["TopMetal1", 860.58, 230.0],
  ["TopMetal1", 936.18, 230.0], ["TopMetal1", 1011.78, 230.0], ["TopMetal1", 1087.38, 230.0], ["TopMetal1", 1162.98, 230.0],
  ["TopMetal1", 1238.58, 230.0], ["TopMetal1", 1314.18, 230.0], ["TopMetal1", 1389.78, 230.0], ["TopMetal1", 1465.38, 230.0],
  ["TopMetal1", 1540.98, 230.0], ["TopMetal1", 1616.58, 230.0], ["TopMetal1", 1692.18, 230.0], ["TopMetal1", 1767.78, 230.0],
  ["TopMetal1", 1843.38, 230.0], ["TopMetal1", 1918.98, 230.0], ["TopMetal1", 1994.58, 230.0], ["TopMetal1", 28.98, 680.0],
  ["TopMetal1", 104.58, 680.0], ["TopMetal1", 180.18, 680.0], ["TopMetal1", 255.78, 680.0], ["TopMetal1", 331.38, 680.0],
  ["TopMetal1", 406.98, 680.0], ["TopMetal1", 482.58, 680.0], ["TopMetal1", 558.18, 680.0], ["TopMetal1", 633.78, 680.0],
  ["TopMetal1", 709.38, 680.0], ["TopMetal1", 784.98, 680.0], ["TopMetal1", 860.58, 680.0], ["TopMetal1", 936.18, 680.0],
  ["TopMetal1", 1011.78, 680.0], ["TopMetal1", 1087.38, 680.0], ["TopMetal1", 1162.98, 680.0], ["TopMetal1", 1238.58, 680.0],
  ["TopMetal1", 1314.18, 680.0], ["TopMetal1", 1389.78, 680.0], ["TopMetal1", 1465.38, 680.0], ["TopMetal1", 1540.98, 680.0],
  ["TopMetal1", 1616.58, 680.0], ["TopMetal1", 1692.18, 680.0], ["TopMetal1", 1767.78, 680.0], ["TopMetal1", 1843.38, 680.0],
  ["TopMetal1", 1918.98, 680.0], ["TopMetal1", 1994.58, 680.0], ["TopMetal1", 28.98, 1130.0], ["TopMetal1", 104.58, 1130.0],
  ["TopMetal1", 180.18, 1130.0], ["TopMetal1", 255.78, 1130.0], ["TopMetal1", 331.38, 1130.0], ["TopMetal1", 406.98, 1130.0],
  ["TopMetal1", 482.58, 1130.0], ["TopMetal1", 558.18, 1130.0], ["TopMetal1", 633.78, 1130.0], ["TopMetal1", 709.38, 1130.0],
  ["TopMetal1", 784.98, 1130.0], ["TopMetal1", 860.58, 1130.0], ["TopMetal1", 936.18, 1130.0], ["TopMetal1", 1011.78, 1130.0],
  ["TopMetal1", 1087.38, 1130.0], ["TopMetal1", 1162.98, 1130.0], ["TopMetal1", 1238.58, 1130.0], ["TopMetal1", 1314.18, 1130.0],
  ["TopMetal1", 1389.78, 1130.0], ["TopMetal1", 1465.38, 1130.0], ["TopMetal1", 1540.98, 1130.0], ["TopMetal1", 1616.58, 1130.0],
  ["TopMetal1", 1692.18, 1130.0], ["TopMetal1", 1767.78, 1130.0], ["TopMetal1", 1843.38, 1130.0], ["TopMetal1", 1918.98, 1130.0],
  ["TopMetal1", 1994.58, 1130.0],
]
