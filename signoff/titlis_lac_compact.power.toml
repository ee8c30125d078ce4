[power]
sources.VDD = [
    ["TopMetal1", 56.88, 25.00],
    ["TopMetal1", 56.88, 125.00],
    ["TopMetal1", 56.88, 225.00],
    ["TopMetal1", 56.88, 325.00],
    ["TopMetal1", 56.88, 425.00],
    ["TopMetal1", 56.88, 525.00],
    ["TopMetal1", 56.88, 625.00],
    ["TopMetal1", 56.88, 725.00],
    ["TopMetal1", 148.08, 25.00],
    ["TopMetal1", 148.08, 125.00],
    ["TopMetal1", 148.08, 225.00],
    ["TopMetal1", 148.08, 325.00],
    ["TopMetal1", 148.08, 425.00],
    ["TopMetal1", 148.08, 525.00],
    ["TopMetal1", 148.08, 625.00],
    ["TopMetal1", 148.08, 725.00],
    ["TopMetal1", 239.28, 25.00],
    ["TopMetal1", 239.28, 125.00],
    ["TopMetal1", 239.28, 225.00],
    ["TopMetal1", 239.28, 325.00],
    ["TopMetal1", 239.28, 425.00],
    ["TopMetal1", 239.28, 525.00],
    ["TopMetal1", 239.28, 625.00],
    ["TopMetal1", 239.28, 725.00],
    ["TopMetal1", 330.48, 25.00],
    ["TopMetal1", 330.48, 125.00],
    ["TopMetal1", 330.48, 225.00],
    ["TopMetal1", 330.48, 325.00],
    ["TopMetal1", 330.48, 425.00],
    ["TopMetal1", 330.48, 525.00],
    ["TopMetal1", 330.48, 625.00],
    ["TopMetal1", 330.48, 725.00],
    ["TopMetal1", 421.68, 25.00],
    ["TopMetal1", 421.68, 125.00],
    ["TopMetal1", 421.68, 225.00],
    ["TopMetal1", 421.68, 325.00],
    ["TopMetal1", 421.68, 425.00],
    ["TopMetal1", 421.68, 525.00],
    ["TopMetal1", 421.68, 625.00],
    ["TopMetal1", 421.68, 725.00],
    ["TopMetal1", 512.88, 25.00],
    ["TopMetal1", 512.88, 125.00],
    ["TopMetal1", 512.88, 225.00],
    ["TopMetal1", 512.88, 325.00],
    ["TopMetal1", 512.88, 425.00],
    ["TopMetal1", 512.88, 525.00],
    ["TopMetal1", 512.88, 625.00],
    ["TopMetal1", 512.88, 725.00],
    ["TopMetal1", 604.08, 25.00],
    ["TopMetal1", 604.08, 125.00],
    ["TopMetal1", 604.08, 225.00],
    ["TopMetal1", 604.08, 325.00],
    ["TopMetal1", 604.08, 425.00],
    ["TopMetal1", 604.08, 525.00],
    ["TopMetal1", 604.08, 625.00],
    ["TopMetal1", 604.08, 725.00],
    ["TopMetal1", 695.28, 25.00],
    ["TopMetal1", 695.28, 125.00],
    ["TopMetal1", 695.28, 225.00],
    ["TopMetal1", 695.28, 325.00],
    ["TopMetal1", 695.28, 425.00],
    ["TopMetal1", 695.28, 525.00],
    ["TopMetal1", 695.28, 625.00],
    ["TopMetal1", 695.28, 725.00],
    ["TopMetal1", 786.48, 25.00],
    ["TopMetal1", 786.48, 125.00],
    ["TopMetal1", 786.48, 225.00],
    ["TopMetal1", 786.48, 325.00],
    ["TopMetal1", 786.48, 425.00],
    ["TopMetal1", 786.48, 525.00],
    ["TopMetal1", 786.48, 625.00],
    ["TopMetal1", 786.48, 725.00],
    ["TopMetal1", 877.68, 25.00],
    ["TopMetal1", 877.68, 125.00],
    ["TopMetal1", 877.68, 225.00],
    ["TopMetal1", 877.68, 325.00],
    ["TopMetal1", 877.68, 425.00],
    ["TopMetal1", 877.68, 525.00],
    ["TopMetal1", 877.68, 625.00],
    ["TopMetal1", 877.68, 725.00],
    ["TopMetal1", 968.88, 25.00],
    ["TopMetal1", 968.88, 125.00],
    ["TopMetal1", 968.88, 225.00],
    ["TopMetal1", 968.88, 325.00],
    ["TopMetal1", 968.88, 425.00],
    ["TopMetal1", 968.88, 525.00],
    ["TopMetal1", 968.88, 625.00],
    ["TopMetal1", 968.88, 725.00],
    ["TopMetal1", 1060.08, 25.00],
    ["TopMetal1", 1060.08, 125.00],
    ["TopMetal1", 1060.08, 225.00],
    ["TopMetal1", 1060.08, 325.00],
    ["TopMetal1", 1060.08, 425.00],
    ["TopMetal1", 1060.08, 525.00],
    ["TopMetal1", 1060.08, 625.00],
    ["TopMetal1", 1060.08, 725.00],
    ["TopMetal1", 1151.28, 25.00],
    ["TopMetal1", 1151.28, 125.00],
    ["TopMetal1", 1151.28, 225.00],
    ["TopMetal1", 1151.28, 325.00],
    ["TopMetal1", 1151.28, 425.00],
    ["TopMetal1", 1151.28, 525.00],
    ["TopMetal1", 1151.28, 625.00],
    ["TopMetal1", 1151.28, 725.00],
    ["TopMetal1", 1242.48, 25.00],
    ["TopMetal1", 1242.48, 125.00],
    ["TopMetal1", 1242.48, 225.00],
    ["TopMetal1", 1242.48, 325.00],
    ["TopMetal1", 1242.48, 425.00],
    ["TopMetal1", 1242.48, 525.00],
    ["TopMetal1", 1242.48, 625.00],
    ["TopMetal1", 1242.48, 725.00],
    ["TopMetal1", 1333.68, 25.00],
    ["TopMetal1", 1333.68, 125.00],
    ["TopMetal1", 1333.68, 225.00],
    ["TopMetal1", 1333.68, 325.00],
    ["TopMetal1", 1333.68, 425.00],
    ["TopMetal1", 1333.68, 525.00],
    ["TopMetal1", 1333.68, 625.00],
    ["TopMetal1", 1333.68, 725.00],
    ["TopMetal1", 1424.88, 25.00],
    ["TopMetal1", 1424.88, 125.00],
    ["TopMetal1", 1424.88, 225.00],
    ["TopMetal1", 1424.88, 325.00],
    ["TopMetal1", 1424.88, 425.00],
    ["TopMetal1", 1424.88, 525.00],
    ["TopMetal1", 1424.88, 625.00],
    ["TopMetal1", 1424.88, 725.00],
    ["TopMetal1", 1516.08, 25.00],
    ["TopMetal1", 1516.08, 125.00],
    ["TopMetal1", 1516.08, 225.00],
    ["TopMetal1", 1516.08, 325.00],
    ["TopMetal1", 1516.08, 425.00],
    ["TopMetal1", 1516.08, 525.00],
    ["TopMetal1", 1516.08, 625.00],
    ["TopMetal1", 1516.08, 725.00],
    ["TopMetal1", 1607.28, 25.00],
    ["TopMetal1", 1607.28, 125.00],
    ["TopMetal1", 1607.28, 225.00],
    ["TopMetal1", 1607.28, 325.00],
    ["TopMetal1", 1607.28, 425.00],
    ["TopMetal1", 1607.28, 525.00],
    ["TopMetal1", 1607.28, 625.00],
    ["TopMetal1", 1607.28, 725.00],
    ["TopMetal1", 1698.48, 25.00],
    ["TopMetal1", 1698.48, 125.00],
    ["TopMetal1", 1698.48, 225.00],
    ["TopMetal1", 1698.48, 325.00],
    ["TopMetal1", 1698.48, 425.00],
    ["TopMetal1", 1698.48, 525.00],
    ["TopMetal1", 1698.48, 625.00],
    ["TopMetal1", 1698.48, 725.00],
    ["TopMetal1", 1789.68, 25.00],
    ["TopMetal1", 1789.68, 125.00],
    ["TopMetal1", 1789.68, 225.00],
    ["TopMetal1", 1789.68, 325.00],
    ["TopMetal1", 1789.68, 425.00],
    ["TopMetal1", 1789.68, 525.00],
    ["TopMetal1", 1789.68, 625.00],
    ["TopMetal1", 1789.68, 725.00],
    ["TopMetal1", 1880.88, 25.00],
    ["TopMetal1", 1880.88, 125.00],
    ["TopMetal1", 1880.88, 225.00],
    ["TopMetal1", 1880.88, 325.00],
    ["TopMetal1", 1880.88, 425.00],
    ["TopMetal1", 1880.88, 525.00],
    ["TopMetal1", 1880.88, 625.00],
    ["TopMetal1", 1880.88, 725.00],
    ["TopMetal1", 1972.08, 25.00],
    ["TopMetal1", 1972.08, 125.00],
    ["TopMetal1", 1972.08, 225.00],
    ["TopMetal1", 1972.08, 325.00],
    ["TopMetal1", 1972.08, 425.00],
    ["TopMetal1", 1972.08, 525.00],
    ["TopMetal1", 1972.08, 625.00],
    ["TopMetal1", 1972.08, 725.00],
    ["TopMetal1", 2063.28, 25.00],
    ["TopMetal1", 2063.28, 125.00],
    ["TopMetal1", 2063.28, 225.00],
    ["TopMetal1", 2063.28, 325.00],
    ["TopMetal1", 2063.28, 425.00],
    ["TopMetal1", 2063.28, 525.00],
    ["TopMetal1", 2063.28, 625.00],
    ["TopMetal1", 2063.28, 725.00],
    ["TopMetal1", 2154.48, 25.00],
    ["TopMetal1", 2154.48, 125.00],
    ["TopMetal1", 2154.48, 225.00],
    ["TopMetal1", 2154.48, 325.00],
    ["TopMetal1", 2154.48, 425.00],
    ["TopMetal1", 2154.48, 525.00],
    ["TopMetal1", 2154.48, 625.00],
    ["TopMetal1", 2154.48, 725.00],
    ["TopMetal1", 2245.68, 25.00],
    ["TopMetal1", 2245.68, 125.00],
    ["TopMetal1", 2245.68, 225.00],
    ["TopMetal1", 2245.68, 325.00],
    ["TopMetal1", 2245.68, 425.00],
    ["TopMetal1", 2245.68, 525.00],
    ["TopMetal1", 2245.68, 625.00],
    ["TopMetal1", 2245.68, 725.00],
    ["TopMetal1", 2336.88, 25.00],
    ["TopMetal1", 2336.88, 125.00],
    ["TopMetal1", 2336.88, 225.00],
    ["TopMetal1", 2336.88, 325.00],
    ["TopMetal1", 2336.88, 425.00],
    ["TopMetal1", 2336.88, 525.00],
    ["TopMetal1", 2336.88, 625.00],
    ["TopMetal1", 2336.88, 725.00],
    ["TopMetal1", 2428.08, 25.00],
    ["TopMetal1", 2428.08, 125.00],
    ["TopMetal1", 2428.08, 225.00],
    ["TopMetal1", 2428.08, 325.00],
    ["TopMetal1", 2428.08, 425.00],
    ["TopMetal1", 2428.08, 525.00],
    ["TopMetal1", 2428.08, 625.00],
    ["TopMetal1", 2428.08, 725.00],
    ["TopMetal1", 2519.28, 25.00],
    ["TopMetal1", 2519.28, 125.00],
    ["TopMetal1", 2519.28, 225.00],
    ["TopMetal1", 2519.28, 325.00],
    ["TopMetal1", 2519.28, 425.00],
    ["TopMetal1", 2519.28, 525.00],
    ["TopMetal1", 2519.28, 625.00],
    ["TopMetal1", 2519.28, 725.00],
    ["TopMetal1", 2610.48, 25.00],
    ["TopMetal1", 2610.48, 125.00],
    ["TopMetal1", 2610.48, 225.00],
    ["TopMetal1", 2610.48, 325.00],
    ["TopMetal1", 2610.48, 425.00],
    ["TopMetal1", 2610.48, 525.00],
    ["TopMetal1", 2610.48, 625.00],
    ["TopMetal1", 2610.48, 725.00],
    ["TopMetal1", 2701.68, 25.00],
    ["TopMetal1", 2701.68, 125.00],
    ["TopMetal1", 2701.68, 225.00],
    ["TopMetal1", 2701.68, 325.00],
    ["TopMetal1", 2701.68, 425.00],
    ["TopMetal1", 2701.68, 525.00],
    ["TopMetal1", 2701.68, 625.00],
    ["TopMetal1", 2701.68, 725.00],
    ["TopMetal1", 2792.88, 25.00],
    ["TopMetal1", 2792.88, 125.00],
    ["TopMetal1", 2792.88, 225.00],
    ["TopMetal1", 2792.88, 325.00],
    ["TopMetal1", 2792.88, 425.00],
    ["TopMetal1", 2792.88, 525.00],
    ["TopMetal1", 2792.88, 625.00],
    ["TopMetal1", 2792.88, 725.00],
]
sources.VSS = [
    ["TopMetal1", 11.28, 75.00],
    ["TopMetal1", 11.28, 175.00],
    ["TopMetal1", 11.28, 275.00],
    ["TopMetal1", 11.28, 375.00],
    ["TopMetal1", 11.28, 475.00],
    ["TopMetal1", 11.28, 575.00],
    ["TopMetal1", 11.28, 675.00],
    ["TopMetal1", 11.28, 775.00],
    ["TopMetal1", 102.48, 75.00],
    ["TopMetal1", 102.48, 175.00],
    ["TopMetal1", 102.48, 275.00],
    ["TopMetal1", 102.48, 375.00],
    ["TopMetal1", 102.48, 475.00],
    ["TopMetal1", 102.48, 575.00],
    ["TopMetal1", 102.48, 675.00],
    ["TopMetal1", 102.48, 775.00],
    ["TopMetal1", 193.68, 75.00],
    ["TopMetal1", 193.68, 175.00],
    ["TopMetal1", 193.68, 275.00],
    ["TopMetal1", 193.68, 375.00],
    ["TopMetal1", 193.68, 475.00],
    ["TopMetal1", 193.68, 575.00],
    ["TopMetal1", 193.68, 675.00],
    ["TopMetal1", 193.68, 775.00],
    ["TopMetal1", 284.88, 75.00],
    ["TopMetal1", 284.88, 175.00],
    ["TopMetal1", 284.88, 275.00],
    ["TopMetal1", 284.88, 375.00],
    ["TopMetal1", 284.88, 475.00],
    ["TopMetal1", 284.88, 575.00],
    ["TopMetal1", 284.88, 675.00],
    ["TopMetal1", 284.88, 775.00],
    ["TopMetal1", 376.08, 75.00],
    ["TopMetal1", 376.08, 175.00],
    ["TopMetal1", 376.08, 275.00],
    ["TopMetal1", 376.08, 375.00],
    ["TopMetal1", 376.08, 475.00],
    ["TopMetal1", 376.08, 575.00],
    ["TopMetal1", 376.08, 675.00],
    ["TopMetal1", 376.08, 775.00],
    ["TopMetal1", 467.28, 75.00],
    ["TopMetal1", 467.28, 175.00],
    ["TopMetal1", 467.28, 275.00],
    ["TopMetal1", 467.28, 375.00],
    ["TopMetal1", 467.28, 475.00],
    ["TopMetal1", 467.28, 575.00],
    ["TopMetal1", 467.28, 675.00],
    ["TopMetal1", 467.28, 775.00],
    ["TopMetal1", 558.48, 75.00],
    ["TopMetal1", 558.48, 175.00],
    ["TopMetal1", 558.48, 275.00],
    ["TopMetal1", 558.48, 375.00],
    ["TopMetal1", 558.48, 475.00],
    ["TopMetal1", 558.48, 575.00],
    ["TopMetal1", 558.48, 675.00],
    ["TopMetal1", 558.48, 775.00],
    ["TopMetal1", 649.68, 75.00],
    ["TopMetal1", 649.68, 175.00],
    ["TopMetal1", 649.68, 275.00],
    ["TopMetal1", 649.68, 375.00],
    ["TopMetal1", 649.68, 475.00],
    ["TopMetal1", 649.68, 575.00],
    ["TopMetal1", 649.68, 675.00],
    ["TopMetal1", 649.68, 775.00],
    ["TopMetal1", 740.88, 75.00],
    ["TopMetal1", 740.88, 175.00],
    ["TopMetal1", 740.88, 275.00],
    ["TopMetal1", 740.88, 375.00],
    ["TopMetal1", 740.88, 475.00],
    ["TopMetal1", 740.88, 575.00],
    ["TopMetal1", 740.88, 675.00],
    ["TopMetal1", 740.88, 775.00],
    ["TopMetal1", 832.08, 75.00],
    ["TopMetal1", 832.08, 175.00],
    ["TopMetal1", 832.08, 275.00],
    ["TopMetal1", 832.08, 375.00],
    ["TopMetal1", 832.08, 475.00],
    ["TopMetal1", 832.08, 575.00],
    ["TopMetal1", 832.08, 675.00],
    ["TopMetal1", 832.08, 775.00],
    ["TopMetal1", 923.28, 75.00],
    ["TopMetal1", 923.28, 175.00],
    ["TopMetal1", 923.28, 275.00],
    ["TopMetal1", 923.28, 375.00],
    ["TopMetal1", 923.28, 475.00],
    ["TopMetal1", 923.28, 575.00],
    ["TopMetal1", 923.28, 675.00],
    ["TopMetal1", 923.28, 775.00],
    ["TopMetal1", 1014.48, 75.00],
    ["TopMetal1", 1014.48, 175.00],
    ["TopMetal1", 1014.48, 275.00],
    ["TopMetal1", 1014.48, 375.00],
    ["TopMetal1", 1014.48, 475.00],
    ["TopMetal1", 1014.48, 575.00],
    ["TopMetal1", 1014.48, 675.00],
    ["TopMetal1", 1014.48, 775.00],
    ["TopMetal1", 1105.68, 75.00],
    ["TopMetal1", 1105.68, 175.00],
    ["TopMetal1", 1105.68, 275.00],
    ["TopMetal1", 1105.68, 375.00],
    ["TopMetal1", 1105.68, 475.00],
    ["TopMetal1", 1105.68, 575.00],
    ["TopMetal1", 1105.68, 675.00],
    ["TopMetal1", 1105.68, 775.00],
    ["TopMetal1", 1196.88, 75.00],
    ["TopMetal1", 1196.88, 175.00],
    ["TopMetal1", 1196.88, 275.00],
    ["TopMetal1", 1196.88, 375.00],
    ["TopMetal1", 1196.88, 475.00],
    ["TopMetal1", 1196.88, 575.00],
    ["TopMetal1", 1196.88, 675.00],
    ["TopMetal1", 1196.88, 775.00],
    ["TopMetal1", 1288.08, 75.00],
    ["TopMetal1", 1288.08, 175.00],
    ["TopMetal1", 1288.08, 275.00],
    ["TopMetal1", 1288.08, 375.00],
    ["TopMetal1", 1288.08, 475.00],
    ["TopMetal1", 1288.08, 575.00],
    ["TopMetal1", 1288.08, 675.00],
    ["TopMetal1", 1288.08, 775.00],
    ["TopMetal1", 1379.28, 75.00],
    ["TopMetal1", 1379.28, 175.00],
    ["TopMetal1", 1379.28, 275.00],
    ["TopMetal1", 1379.28, 375.00],
    ["TopMetal1", 1379.28, 475.00],
    ["TopMetal1", 1379.28, 575.00],
    ["TopMetal1", 1379.28, 675.00],
    ["TopMetal1", 1379.28, 775.00],
    ["TopMetal1", 1470.48, 75.00],
    ["TopMetal1", 1470.48, 175.00],
    ["TopMetal1", 1470.48, 275.00],
    ["TopMetal1", 1470.48, 375.00],
    ["TopMetal1", 1470.48, 475.00],
    ["TopMetal1", 1470.48, 575.00],
    ["TopMetal1", 1470.48, 675.00],
    ["TopMetal1", 1470.48, 775.00],
    ["TopMetal1", 1561.68, 75.00],
    ["TopMetal1", 1561.68, 175.00],
    ["TopMetal1", 1561.68, 275.00],
    ["TopMetal1", 1561.68, 375.00],
    ["TopMetal1", 1561.68, 475.00],
    ["TopMetal1", 1561.68, 575.00],
    ["TopMetal1", 1561.68, 675.00],
    ["TopMetal1", 1561.68, 775.00],
    ["TopMetal1", 1652.88, 75.00],
    ["TopMetal1", 1652.88, 175.00],
    ["TopMetal1", 1652.88, 275.00],
    ["TopMetal1", 1652.88, 375.00],
    ["TopMetal1", 1652.88, 475.00],
    ["TopMetal1", 1652.88, 575.00],
    ["TopMetal1", 1652.88, 675.00],
    ["TopMetal1", 1652.88, 775.00],
    ["TopMetal1", 1744.08, 75.00],
    ["TopMetal1", 1744.08, 175.00],
    ["TopMetal1", 1744.08, 275.00],
    ["TopMetal1", 1744.08, 375.00],
    ["TopMetal1", 1744.08, 475.00],
    ["TopMetal1", 1744.08, 575.00],
    ["TopMetal1", 1744.08, 675.00],
    ["TopMetal1", 1744.08, 775.00],
    ["TopMetal1", 1835.28, 75.00],
    ["TopMetal1", 1835.28, 175.00],
    ["TopMetal1", 1835.28, 275.00],
    ["TopMetal1", 1835.28, 375.00],
    ["TopMetal1", 1835.28, 475.00],
    ["TopMetal1", 1835.28, 575.00],
    ["TopMetal1", 1835.28, 675.00],
    ["TopMetal1", 1835.28, 775.00],
    ["TopMetal1", 1926.48, 75.00],
    ["TopMetal1", 1926.48, 175.00],
    ["TopMetal1", 1926.48, 275.00],
    ["TopMetal1", 1926.48, 375.00],
    ["TopMetal1", 1926.48, 475.00],
    ["TopMetal1", 1926.48, 575.00],
    ["TopMetal1", 1926.48, 675.00],
    ["TopMetal1", 1926.48, 775.00],
    ["TopMetal1", 2017.68, 75.00],
    ["TopMetal1", 2017.68, 175.00],
    ["TopMetal1", 2017.68, 275.00],
    ["TopMetal1", 2017.68, 375.00],
    ["TopMetal1", 2017.68, 475.00],
    ["TopMetal1", 2017.68, 575.00],
    ["TopMetal1", 2017.68, 675.00],
    ["TopMetal1", 2017.68, 775.00],
    ["TopMetal1", 2108.88, 75.00],
    ["TopMetal1", 2108.88, 175.00],
    ["TopMetal1", 2108.88, 275.00],
    ["TopMetal1", 2108.88, 375.00],
    ["TopMetal1", 2108.88, 475.00],
    ["TopMetal1", 2108.88, 575.00],
    ["TopMetal1", 2108.88, 675.00],
    ["TopMetal1", 2108.88, 775.00],
    ["TopMetal1", 2200.08, 75.00],
    ["TopMetal1", 2200.08, 175.00],
    ["TopMetal1", 2200.08, 275.00],
    ["TopMetal1", 2200.08, 375.00],
    ["TopMetal1", 2200.08, 475.00],
    ["TopMetal1", 2200.08, 575.00],
    ["TopMetal1", 2200.08, 675.00],
    ["TopMetal1", 2200.08, 775.00],
    ["TopMetal1", 2291.28, 75.00],
    ["TopMetal1", 2291.28, 175.00],
    ["TopMetal1", 2291.28, 275.00],
    ["TopMetal1", 2291.28, 375.00],
    ["TopMetal1", 2291.28, 475.00],
    ["TopMetal1", 2291.28, 575.00],
    ["TopMetal1", 2291.28, 675.00],
    ["TopMetal1", 2291.28, 775.00],
    ["TopMetal1", 2382.48, 75.00],
    ["TopMetal1", 2382.48, 175.00],
    ["TopMetal1", 2382.48, 275.00],
    ["TopMetal1", 2382.48, 375.00],
    ["TopMetal1", 2382.48, 475.00],
    ["TopMetal1", 2382.48, 575.00],
    ["TopMetal1", 2382.48, 675.00],
    ["TopMetal1", 2382.48, 775.00],
    ["TopMetal1", 2473.68, 75.00],
    ["TopMetal1", 2473.68, 175.00],
    ["TopMetal1", 2473.68, 275.00],
    ["TopMetal1", 2473.68, 375.00],
    ["TopMetal1", 2473.68, 475.00],
    ["TopMetal1", 2473.68, 575.00],
    ["TopMetal1", 2473.68, 675.00],
    ["TopMetal1", 2473.68, 775.00],
    ["TopMetal1", 2564.88, 75.00],
    ["TopMetal1", 2564.88, 175.00],
    ["TopMetal1", 2564.88, 275.00],
    ["TopMetal1", 2564.88, 375.00],
    ["TopMetal1", 2564.88, 475.00],
    ["TopMetal1", 2564.88, 575.00],
    ["TopMetal1", 2564.88, 675.00],
    ["TopMetal1", 2564.88, 775.00],
    ["TopMetal1", 2656.08, 75.00],
    ["TopMetal1", 2656.08, 175.00],
    ["TopMetal1", 2656.08, 275.00],
    ["TopMetal1", 2656.08, 375.00],
    ["TopMetal1", 2656.08, 475.00],
    ["TopMetal1", 2656.08, 575.00],
    ["TopMetal1", 2656.08, 675.00],
    ["TopMetal1", 2656.08, 775.00],
    ["TopMetal1", 2747.28, 75.00],
    ["TopMetal1", 2747.28, 175.00],
    ["TopMetal1", 2747.28, 275.00],
    ["TopMetal1", 2747.28, 375.00],
    ["TopMetal1", 2747.28, 475.00],
    ["TopMetal1", 2747.28, 575.00],
    ["TopMetal1", 2747.28, 675.00],
    ["TopMetal1", 2747.28, 775.00],
]
