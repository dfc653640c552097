include = "signoff/holm_twe.limits.toml"
design = "designs/holm_twe_drain_order.json"

# The build folders of the ECO's top and of the signed-off lane, which a run on other builds names with -D
[vars]
build = "build"
lane = "build"

# The patched RTL synthesized with the release's script, and the ECO's layout
[files]
synth = "$build/eco/drain_order/synth/synth.v"
def = "$build/eco/drain_order/holm_twe/final.def"
gds = "$build/eco/drain_order/holm_twe/final.gds"

# The routed top of release 1.0, before the ECO
# The ECO changes the arbiter's logic, so logic, netlist and the clock tree's sinks differ by design, and
# the new cells take free sites, so the base layers and the wires differ too. The die, the pins and their
# order, and the place of every cell that the ECO keeps stay as released.
# The list of removed cells is generated: eco/drain_order/frozen_except.py copies it from the ECO stage's
# eco_removed.txt.
[frozen]
start = "$build/holm_twe/final.def"
keep = ["ports", "placement", "pins", "pin_order", "outline"]
except = [
    "_28010_", "_28117_", "_28133_", "_28134_",
    "_28150_", "_28158_", "_28159_", "_28162_",
    "_28165_", "_28166_", "_28167_", "_28168_",
    "_28169_", "_28170_", "_28171_", "_28172_",
    "_28173_", "_28174_", "_28175_", "_28176_",
    "_29378_", "_29380_", "_29381_", "_29385_",
    "_29386_", "_29387_", "_29388_", "_29389_",
    "_29390_", "_29391_", "_29392_", "_29393_",
    "_29394_", "_29395_", "_29396_", "_29397_",
    "_29398_", "_29399_", "_29400_", "_29401_",
    "_29402_", "_29410_", "_29411_", "_29412_",
    "_29413_", "_29414_", "_29415_", "_29416_",
    "_29417_", "_29418_", "_29419_", "_29420_",
    "_29421_", "_29424_", "_29425_", "_29426_",
    "_29427_", "_29428_", "_29430_", "_29431_",
    "_29432_", "_29433_", "_29434_", "_29436_",
    "_29437_", "_29438_", "_29439_", "_29440_",
    "_29441_", "_29442_", "_29443_", "_29445_",
    "_29446_", "_29447_", "_29448_", "_29449_",
    "_29450_", "_29451_", "_29452_", "_29453_",
    "_29454_", "_29455_", "_29456_", "_29457_",
    "_29458_", "_29460_", "_29461_", "_29464_",
    "_29465_", "_29466_", "_29467_", "_29468_",
    "_29469_", "_29470_", "_29471_", "_29472_",
    "_29473_", "_29474_", "_29475_", "_29476_",
    "_29477_", "_29478_", "_29479_", "_29480_",
    "_29481_", "_29482_", "_29483_", "_29484_",
    "_29485_", "_29486_", "_29487_", "_29488_",
    "_29489_", "_29490_", "_29491_", "_29492_",
    "_29493_", "_36227_", "_36228_", "_36229_",
    "_36230_", "_36231_", "_36232_", "_36233_",
    "_36234_", "_36235_", "_36236_", "_36237_",
    "_36238_", "_36239_", "_36240_", "_36241_",
    "_36242_", "_36243_", "_36244_", "_36245_",
    "_36246_", "_36247_", "_36248_", "_36249_",
    "_36250_", "_36251_", "_36252_", "_36253_",
    "_36254_", "_36255_", "_36256_", "_36257_",
    "_36258_", "_36259_", "_36260_", "_36261_",
    "_36262_", "_36263_", "_36264_", "_36265_",
    "_36266_", "_36267_", "_36268_", "_36269_",
    "_36270_", "_36271_", "_36272_", "_36273_",
    "_36274_", "_36275_", "_36276_", "_36277_",
    "_36278_", "_36279_", "_36280_", "_36281_",
    "_36282_", "_36283_", "_36284_", "_36285_",
    "_36286_", "_36287_", "_36288_", "_36289_",
    "_36290_", "_36291_", "_36292_", "_36293_",
    "_36294_", "_36295_", "_36296_", "_36297_",
    "_36298_", "_36299_", "_36300_", "_36301_",
    "_36302_", "_36305_", "_38382_", "_38383_",
    "_38384_", "_38385_", "_38386_", "_38387_",
    "_38388_", "_38389_", "_38390_", "_38391_",
    "_38392_", "_38393_", "_38394_", "_38395_",
    "_38396_", "_38397_", "_38398_", "_38399_",
    "_38400_", "_38401_", "_38402_", "_38403_",
    "_38404_", "_38405_", "_38406_", "_38407_",
    "_38408_", "_38409_", "_38410_", "_38411_",
    "_38412_", "_38413_", "_38414_", "_38415_",
    "_38416_", "_38417_", "_38418_", "_38419_",
    "_38420_", "_38421_", "_38422_", "_38423_",
    "_38424_", "_38425_", "_38426_", "_38427_",
    "_38428_", "_38429_", "_38430_", "_38431_",
    "_38432_", "_38433_", "_38434_", "_38435_",
    "_38436_", "_38437_", "_38438_", "_38439_",
    "_38440_", "_38441_", "_38442_", "_38443_",
    "_38444_", "_38445_", "_38446_", "_38447_",
    "_38448_", "_38449_", "_38450_", "_38451_",
    "_38452_", "_38453_", "_38454_", "_38455_",
    "_38456_", "_38457_", "_38458_", "_38459_",
    "_38460_", "_38461_", "_38462_", "_38463_",
    "_38464_", "_38465_", "_38466_", "_38467_",
    "_38468_", "_38469_", "_38470_", "_38471_",
    "_38472_", "_38473_", "_38474_", "_38475_",
    "_38476_", "_38477_", "_38478_", "_38479_",
    "_38480_", "_38481_", "_38482_", "_38483_",
    "_40840_", "_40841_", "_40842_", "_40843_",
    "_40844_", "_40845_", "_40846_", "_40847_",
    "_40848_", "_40849_", "_40850_", "_40851_",
    "_40852_", "_40853_", "_40854_", "_40855_",
    "_40856_", "_40857_", "_40858_", "_40859_",
    "_40860_", "_40861_", "_40862_", "_40863_",
    "_40864_", "_40865_", "_40866_", "_40867_",
    "_40868_", "_40869_", "_40870_", "_40871_",
    "_40872_", "_40873_", "_40874_", "_40875_",
    "_40876_", "_40878_", "_40879_", "_40880_",
    "_40881_", "_40882_", "_40883_", "_40884_",
    "_40885_", "_40886_", "_40887_", "_40888_",
    "_40889_", "_40890_", "_40891_", "_40892_",
    "_40893_", "_40894_", "_40895_", "_40896_",
    "_40897_", "_40898_", "_40899_", "_40900_",
    "_40901_", "_40902_", "_40903_", "_40918_",
    "_40924_", "_40925_", "_40926_", "_40927_",
    "_40928_", "_40929_", "_40930_", "_40931_",
    "_40932_", "_40933_", "_40934_", "_40935_",
    "_40936_", "_40937_", "_40938_", "_40939_",
    "_40940_", "_40941_", "_40942_", "_40943_",
    "_40944_", "_40945_", "_40946_", "_40947_",
    "_40948_", "_40949_", "_40950_", "_40951_",
    "_40952_", "_40953_", "_40954_", "_40955_",
    "_40956_", "_40957_", "_40958_", "_40959_",
    "_40960_", "_40961_", "_40962_", "_40963_",
    "_40964_", "_40965_", "_40966_", "_40967_",
    "_40968_", "_40969_", "_40970_", "_40971_",
    "_40972_", "_40973_", "_40974_", "_40975_",
    "_40976_", "_40977_", "_40978_", "_40979_",
    "_40980_", "_40981_", "_40982_", "_40983_",
    "_40984_", "_40985_", "_40986_", "_40987_",
    "_40988_", "_40989_", "_40990_", "_40991_",
    "_40992_", "_40993_", "_40994_", "_40995_",
    "_40996_", "_40997_", "_40998_", "_40999_",
    "_41000_", "_41001_", "_41002_", "_41003_",
    "_41004_", "_41005_", "_41006_", "_41007_",
    "_41008_", "_41009_", "_41010_", "_41011_",
    "_41012_", "_41013_", "_41014_", "_41015_",
    "_41016_", "_41017_", "_41018_", "_41019_",
    "_41020_", "_41021_", "_41022_", "_41023_",
    "_41024_", "_41025_", "_41026_", "_41027_",
    "_41028_", "_41029_", "_41030_", "_41031_",
    "_41032_", "_41033_", "_41034_", "_41035_",
    "_41036_", "_41037_", "_41038_", "_41039_",
    "_41086_", "_41087_", "_41088_", "_41089_",
    "_41090_", "_41091_", "_41092_", "_41093_",
    "_41094_", "_41095_", "_41096_", "_41304_",
    "_41305_", "_41306_", "_41307_", "_41308_",
    "_41309_", "_41310_", "_41311_", "_41312_",
    "_41313_", "_41314_", "_41315_", "_41316_",
    "_41317_", "_41318_", "_41319_", "_41320_",
    "_41321_", "_41322_", "_41323_", "_41324_",
    "_41325_", "_41326_", "_41327_", "_41328_",
    "_41329_", "_41330_", "_41331_", "_41332_",
    "_41333_", "_41334_", "_41335_", "_41336_",
    "_41337_", "_41338_", "_41339_", "_41340_",
    "_41341_", "_41342_", "_41343_", "_41344_",
    "_41345_", "_41346_", "_41347_", "_41384_",
    "_41385_", "_41386_", "_41387_", "_41388_",
    "_41389_", "_41390_", "_41391_", "_41392_",
    "_41393_", "_41395_", "_41396_", "_41397_",
    "_41398_", "_41399_", "_41400_", "_41401_",
    "_41402_", "_41403_", "_41404_", "_41593_",
    "_41594_", "_41595_", "_41596_", "_41632_",
    "_41641_", "load_slew15516", "load_slew16161", "load_slew32008",
    "load_slew32458", "load_slew33368", "load_slew33369", "load_slew33486",
    "load_slew33487", "load_slew34632", "load_slew34634", "load_slew34635",
    "load_slew34638", "load_slew34640", "load_slew34641", "load_slew34643",
    "load_slew35089", "load_slew35734", "load_slew35930", "load_slew35931",
    "load_slew35966", "load_slew36303", "load_slew36495", "load_slew37836",
    "load_slew37838", "load_slew37839", "load_slew39299", "load_slew39704",
    "load_slew39705", "load_slew40408", "load_slew40583", "load_slew40589",
    "load_slew40888", "load_slew40889", "load_slew41899", "load_slew42202",
    "load_slew42341", "load_slew42342", "load_slew42571", "load_slew42872",
    "load_slew42873", "load_slew42874", "load_slew42877", "load_slew43026",
    "load_slew43051", "load_slew43068", "load_slew43069", "load_slew43070",
    "load_slew43092", "load_slew43098", "load_slew43099", "load_slew43100",
    "load_slew43101", "load_slew43102", "load_slew43117", "load_slew43119",
    "load_slew43120", "load_slew43121", "load_slew43122", "load_slew43134",
    "load_slew43137", "load_slew43141", "load_slew43142", "load_slew43143",
    "load_slew43153", "load_slew43154", "load_slew43158", "load_slew43159",
    "load_slew43162", "load_slew43166", "load_slew43591", "load_slew43711",
    "load_slew44372", "max_length15514", "max_length15515", "max_length15908",
    "max_length16131", "max_length16189", "max_length19118", "rebuffer10599",
    "rebuffer10601", "rebuffer10604", "rebuffer10605", "rebuffer10608",
    "rebuffer10610", "rebuffer10613", "rebuffer10618", "rebuffer11886",
    "rebuffer12864", "rebuffer12873", "rebuffer12875", "rebuffer12877",
    "rebuffer12878", "rebuffer12879", "rebuffer12880", "rebuffer13212",
    "rebuffer13213", "rebuffer13214", "rebuffer14735", "remap18533"
]
reason = "the release's cells in the data cones of the changed arbiter registers that feed nothing else, which the ECO removes and replaces with the patched cones; the fill, taken out before the ECO and placed again after it, and the ECO's new cells are not start cells that moved"

# Streams with one or two all-distinct lanes among one-color lanes, AXI never back-pressured
[[goal]]
figure = "bench_lopsided_tile_cycles"
max = 58

[[goal]]
figure = "bench_lopsided_pair_tile_cycles"
max = 63

[[macro]]
name = "fakeram_256x128"

# The routed lane, with the views written from it
[[macro]]
name = "twe_lane"
lef = "$lane/twe_lane/views/twe_lane.lef"
gds = "$lane/twe_lane/final.gds"
lib = { slow = "$lane/twe_lane/views/twe_lane_SS.lib", typical = "$lane/twe_lane/views/twe_lane_TT.lib", fast = "$lane/twe_lane/views/twe_lane_FF.lib" }
report = "$lane/signoff/twe_lane/report.json"

# The power virus run is the power workload of both levels, from its fourth tile to its thirteenth
# The feed points lie on the M9 straps under the bump pads, five to a strap over the pad's length.
# The lists below are generated: scripts/power_sources.py copies them from the grid stage's bumps.csv.
[power]
workload = "test=power_virus"
from_ns = "power_virus_from_ns"
to_ns = "power_virus_to_ns"
sources.VDD = [
    ["M9", 41.540, 39.0], ["M9", 41.540, 43.0], ["M9", 41.540, 47.0], ["M9", 41.540, 51.0], ["M9", 41.540, 55.0],
    ["M9", 47.540, 39.0], ["M9", 47.540, 43.0], ["M9", 47.540, 47.0], ["M9", 47.540, 51.0], ["M9", 47.540, 55.0],
    ["M9", 53.540, 39.0], ["M9", 53.540, 43.0], ["M9", 53.540, 47.0], ["M9", 53.540, 51.0], ["M9", 53.540, 55.0],
    ["M9", 143.540, 39.0], ["M9", 143.540, 43.0], ["M9", 143.540, 47.0], ["M9", 143.540, 51.0], ["M9", 143.540, 55.0],
    ["M9", 149.540, 39.0], ["M9", 149.540, 43.0], ["M9", 149.540, 47.0], ["M9", 149.540, 51.0], ["M9", 149.540, 55.0],
    ["M9", 239.540, 39.0], ["M9", 239.540, 43.0], ["M9", 239.540, 47.0], ["M9", 239.540, 51.0], ["M9", 239.540, 55.0],
    ["M9", 245.540, 39.0], ["M9", 245.540, 43.0], ["M9", 245.540, 47.0], ["M9", 245.540, 51.0], ["M9", 245.540, 55.0],
    ["M9", 251.540, 39.0], ["M9", 251.540, 43.0], ["M9", 251.540, 47.0], ["M9", 251.540, 51.0], ["M9", 251.540, 55.0],
    ["M9", 341.540, 39.0], ["M9", 341.540, 43.0], ["M9", 341.540, 47.0], ["M9", 341.540, 51.0], ["M9", 341.540, 55.0],
    ["M9", 347.540, 39.0], ["M9", 347.540, 43.0], ["M9", 347.540, 47.0], ["M9", 347.540, 51.0], ["M9", 347.540, 55.0],
    ["M9", 353.540, 39.0], ["M9", 353.540, 43.0], ["M9", 353.540, 47.0], ["M9", 353.540, 51.0], ["M9", 353.540, 55.0],
    ["M9", 443.540, 39.0], ["M9", 443.540, 43.0], ["M9", 443.540, 47.0], ["M9", 443.540, 51.0], ["M9", 443.540, 55.0],
    ["M9", 449.540, 39.0], ["M9", 449.540, 43.0], ["M9", 449.540, 47.0], ["M9", 449.540, 51.0], ["M9", 449.540, 55.0],
    ["M9", 539.540, 39.0], ["M9", 539.540, 43.0], ["M9", 539.540, 47.0], ["M9", 539.540, 51.0], ["M9", 539.540, 55.0],
    ["M9", 545.540, 39.0], ["M9", 545.540, 43.0], ["M9", 545.540, 47.0], ["M9", 545.540, 51.0], ["M9", 545.540, 55.0],
    ["M9", 551.540, 39.0], ["M9", 551.540, 43.0], ["M9", 551.540, 47.0], ["M9", 551.540, 51.0], ["M9", 551.540, 55.0],
    ["M9", 641.540, 39.0], ["M9", 641.540, 43.0], ["M9", 641.540, 47.0], ["M9", 641.540, 51.0], ["M9", 641.540, 55.0],
    ["M9", 647.540, 39.0], ["M9", 647.540, 43.0], ["M9", 647.540, 47.0], ["M9", 647.540, 51.0], ["M9", 647.540, 55.0],
    ["M9", 653.540, 39.0], ["M9", 653.540, 43.0], ["M9", 653.540, 47.0], ["M9", 653.540, 51.0], ["M9", 653.540, 55.0],
    ["M9", 743.540, 39.0], ["M9", 743.540, 43.0], ["M9", 743.540, 47.0], ["M9", 743.540, 51.0], ["M9", 743.540, 55.0],
    ["M9", 749.540, 39.0], ["M9", 749.540, 43.0], ["M9", 749.540, 47.0], ["M9", 749.540, 51.0], ["M9", 749.540, 55.0],
    ["M9", 89.540, 89.0], ["M9", 89.540, 93.0], ["M9", 89.540, 97.0], ["M9", 89.540, 101.0], ["M9", 89.540, 105.0],
    ["M9", 95.540, 89.0], ["M9", 95.540, 93.0], ["M9", 95.540, 97.0], ["M9", 95.540, 101.0], ["M9", 95.540, 105.0],
    ["M9", 101.540, 89.0], ["M9", 101.540, 93.0], ["M9", 101.540, 97.0], ["M9", 101.540, 101.0], ["M9", 101.540, 105.0],
    ["M9", 191.540, 89.0], ["M9", 191.540, 93.0], ["M9", 191.540, 97.0], ["M9", 191.540, 101.0], ["M9", 191.540, 105.0],
    ["M9", 197.540, 89.0], ["M9", 197.540, 93.0], ["M9", 197.540, 97.0], ["M9", 197.540, 101.0], ["M9", 197.540, 105.0],
    ["M9", 203.540, 89.0], ["M9", 203.540, 93.0], ["M9", 203.540, 97.0], ["M9", 203.540, 101.0], ["M9", 203.540, 105.0],
    ["M9", 293.540, 89.0], ["M9", 293.540, 93.0], ["M9", 293.540, 97.0], ["M9", 293.540, 101.0], ["M9", 293.540, 105.0],
    ["M9", 299.540, 89.0], ["M9", 299.540, 93.0], ["M9", 299.540, 97.0], ["M9", 299.540, 101.0], ["M9", 299.540, 105.0],
    ["M9", 389.540, 89.0], ["M9", 389.540, 93.0], ["M9", 389.540, 97.0], ["M9", 389.540, 101.0], ["M9", 389.540, 105.0],
    ["M9", 395.540, 89.0], ["M9", 395.540, 93.0], ["M9", 395.540, 97.0], ["M9", 395.540, 101.0], ["M9", 395.540, 105.0],
    ["M9", 401.540, 89.0], ["M9", 401.540, 93.0], ["M9", 401.540, 97.0], ["M9", 401.540, 101.0], ["M9", 401.540, 105.0],
    ["M9", 491.540, 89.0], ["M9", 491.540, 93.0], ["M9", 491.540, 97.0], ["M9", 491.540, 101.0], ["M9", 491.540, 105.0],
    ["M9", 497.540, 89.0], ["M9", 497.540, 93.0], ["M9", 497.540, 97.0], ["M9", 497.540, 101.0], ["M9", 497.540, 105.0],
    ["M9", 503.540, 89.0], ["M9", 503.540, 93.0], ["M9", 503.540, 97.0], ["M9", 503.540, 101.0], ["M9", 503.540, 105.0],
    ["M9", 593.540, 89.0], ["M9", 593.540, 93.0], ["M9", 593.540, 97.0], ["M9", 593.540, 101.0], ["M9", 593.540, 105.0],
    ["M9", 599.540, 89.0], ["M9", 599.540, 93.0], ["M9", 599.540, 97.0], ["M9", 599.540, 101.0], ["M9", 599.540, 105.0],
    ["M9", 689.540, 89.0], ["M9", 689.540, 93.0], ["M9", 689.540, 97.0], ["M9", 689.540, 101.0], ["M9", 689.540, 105.0],
    ["M9", 695.540, 89.0], ["M9", 695.540, 93.0], ["M9", 695.540, 97.0], ["M9", 695.540, 101.0], ["M9", 695.540, 105.0],
    ["M9", 701.540, 89.0], ["M9", 701.540, 93.0], ["M9", 701.540, 97.0], ["M9", 701.540, 101.0], ["M9", 701.540, 105.0]
]
sources.VSS = [
    ["M9", 92.540, 39.0], ["M9", 92.540, 43.0], ["M9", 92.540, 47.0], ["M9", 92.540, 51.0], ["M9", 92.540, 55.0],
    ["M9", 98.540, 39.0], ["M9", 98.540, 43.0], ["M9", 98.540, 47.0], ["M9", 98.540, 51.0], ["M9", 98.540, 55.0],
    ["M9", 188.540, 39.0], ["M9", 188.540, 43.0], ["M9", 188.540, 47.0], ["M9", 188.540, 51.0], ["M9", 188.540, 55.0],
    ["M9", 194.540, 39.0], ["M9", 194.540, 43.0], ["M9", 194.540, 47.0], ["M9", 194.540, 51.0], ["M9", 194.540, 55.0],
    ["M9", 200.540, 39.0], ["M9", 200.540, 43.0], ["M9", 200.540, 47.0], ["M9", 200.540, 51.0], ["M9", 200.540, 55.0],
    ["M9", 290.540, 39.0], ["M9", 290.540, 43.0], ["M9", 290.540, 47.0], ["M9", 290.540, 51.0], ["M9", 290.540, 55.0],
    ["M9", 296.540, 39.0], ["M9", 296.540, 43.0], ["M9", 296.540, 47.0], ["M9", 296.540, 51.0], ["M9", 296.540, 55.0],
    ["M9", 302.540, 39.0], ["M9", 302.540, 43.0], ["M9", 302.540, 47.0], ["M9", 302.540, 51.0], ["M9", 302.540, 55.0],
    ["M9", 392.540, 39.0], ["M9", 392.540, 43.0], ["M9", 392.540, 47.0], ["M9", 392.540, 51.0], ["M9", 392.540, 55.0],
    ["M9", 398.540, 39.0], ["M9", 398.540, 43.0], ["M9", 398.540, 47.0], ["M9", 398.540, 51.0], ["M9", 398.540, 55.0],
    ["M9", 488.540, 39.0], ["M9", 488.540, 43.0], ["M9", 488.540, 47.0], ["M9", 488.540, 51.0], ["M9", 488.540, 55.0],
    ["M9", 494.540, 39.0], ["M9", 494.540, 43.0], ["M9", 494.540, 47.0], ["M9", 494.540, 51.0], ["M9", 494.540, 55.0],
    ["M9", 500.540, 39.0], ["M9", 500.540, 43.0], ["M9", 500.540, 47.0], ["M9", 500.540, 51.0], ["M9", 500.540, 55.0],
    ["M9", 590.540, 39.0], ["M9", 590.540, 43.0], ["M9", 590.540, 47.0], ["M9", 590.540, 51.0], ["M9", 590.540, 55.0],
    ["M9", 596.540, 39.0], ["M9", 596.540, 43.0], ["M9", 596.540, 47.0], ["M9", 596.540, 51.0], ["M9", 596.540, 55.0],
    ["M9", 602.540, 39.0], ["M9", 602.540, 43.0], ["M9", 602.540, 47.0], ["M9", 602.540, 51.0], ["M9", 602.540, 55.0],
    ["M9", 692.540, 39.0], ["M9", 692.540, 43.0], ["M9", 692.540, 47.0], ["M9", 692.540, 51.0], ["M9", 692.540, 55.0],
    ["M9", 698.540, 39.0], ["M9", 698.540, 43.0], ["M9", 698.540, 47.0], ["M9", 698.540, 51.0], ["M9", 698.540, 55.0],
    ["M9", 38.540, 89.0], ["M9", 38.540, 93.0], ["M9", 38.540, 97.0], ["M9", 38.540, 101.0], ["M9", 38.540, 105.0],
    ["M9", 44.540, 89.0], ["M9", 44.540, 93.0], ["M9", 44.540, 97.0], ["M9", 44.540, 101.0], ["M9", 44.540, 105.0],
    ["M9", 50.540, 89.0], ["M9", 50.540, 93.0], ["M9", 50.540, 97.0], ["M9", 50.540, 101.0], ["M9", 50.540, 105.0],
    ["M9", 140.540, 89.0], ["M9", 140.540, 93.0], ["M9", 140.540, 97.0], ["M9", 140.540, 101.0], ["M9", 140.540, 105.0],
    ["M9", 146.540, 89.0], ["M9", 146.540, 93.0], ["M9", 146.540, 97.0], ["M9", 146.540, 101.0], ["M9", 146.540, 105.0],
    ["M9", 152.540, 89.0], ["M9", 152.540, 93.0], ["M9", 152.540, 97.0], ["M9", 152.540, 101.0], ["M9", 152.540, 105.0],
    ["M9", 242.540, 89.0], ["M9", 242.540, 93.0], ["M9", 242.540, 97.0], ["M9", 242.540, 101.0], ["M9", 242.540, 105.0],
    ["M9", 248.540, 89.0], ["M9", 248.540, 93.0], ["M9", 248.540, 97.0], ["M9", 248.540, 101.0], ["M9", 248.540, 105.0],
    ["M9", 338.540, 89.0], ["M9", 338.540, 93.0], ["M9", 338.540, 97.0], ["M9", 338.540, 101.0], ["M9", 338.540, 105.0],
    ["M9", 344.540, 89.0], ["M9", 344.540, 93.0], ["M9", 344.540, 97.0], ["M9", 344.540, 101.0], ["M9", 344.540, 105.0],
    ["M9", 350.540, 89.0], ["M9", 350.540, 93.0], ["M9", 350.540, 97.0], ["M9", 350.540, 101.0], ["M9", 350.540, 105.0],
    ["M9", 440.540, 89.0], ["M9", 440.540, 93.0], ["M9", 440.540, 97.0], ["M9", 440.540, 101.0], ["M9", 440.540, 105.0],
    ["M9", 446.540, 89.0], ["M9", 446.540, 93.0], ["M9", 446.540, 97.0], ["M9", 446.540, 101.0], ["M9", 446.540, 105.0],
    ["M9", 452.540, 89.0], ["M9", 452.540, 93.0], ["M9", 452.540, 97.0], ["M9", 452.540, 101.0], ["M9", 452.540, 105.0],
    ["M9", 542.540, 89.0], ["M9", 542.540, 93.0], ["M9", 542.540, 97.0], ["M9", 542.540, 101.0], ["M9", 542.540, 105.0],
    ["M9", 548.540, 89.0], ["M9", 548.540, 93.0], ["M9", 548.540, 97.0], ["M9", 548.540, 101.0], ["M9", 548.540, 105.0],
    ["M9", 638.540, 89.0], ["M9", 638.540, 93.0], ["M9", 638.540, 97.0], ["M9", 638.540, 101.0], ["M9", 638.540, 105.0],
    ["M9", 644.540, 89.0], ["M9", 644.540, 93.0], ["M9", 644.540, 97.0], ["M9", 644.540, 101.0], ["M9", 644.540, 105.0],
    ["M9", 650.540, 89.0], ["M9", 650.540, 93.0], ["M9", 650.540, 97.0], ["M9", 650.540, 101.0], ["M9", 650.540, 105.0],
    ["M9", 740.540, 89.0], ["M9", 740.540, 93.0], ["M9", 740.540, 97.0], ["M9", 740.540, 101.0], ["M9", 740.540, 105.0],
    ["M9", 746.540, 89.0], ["M9", 746.540, 93.0], ["M9", 746.540, 97.0], ["M9", 746.540, 101.0], ["M9", 746.540, 105.0],
    ["M9", 752.540, 89.0], ["M9", 752.540, 93.0], ["M9", 752.540, 97.0], ["M9", 752.540, 101.0], ["M9", 752.540, 105.0]
]

[[mode]]
name = "func"
sdc = ["constraints/holm_twe.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/holm_twe.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in and stitched after the floorplan, and the RTL ties scan_out low"

# The specification gives the functional ports' budgets for func alone, so shift keeps the same ones
[[timing.port]]
name = "tb_*"
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "axi_*"
modes = ["shift"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.55]

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_ns = [0.0, 4.0]

# In functional operation the chain ends take the tile-buffer budget
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

# Ports that the interface fixes or ignores
[[allow]]
what = "constant_output"
names = ["axi_awid", "axi_awsize", "axi_awburst", "axi_awlock", "axi_wstrb", "axi_awaddr[0]", "axi_awaddr[1]", "axi_awaddr[2]", "axi_awaddr[3]", "axi_awaddr[4]", "axi_awaddr[5]", "axi_awlen[4]", "axi_awlen[5]", "axi_awlen[6]", "axi_awlen[7]"]
reason = "the interface fixes the ID, size, burst, lock and strobes, every burst starts on a 64-byte line and holds at most 16 beats"

[[allow]]
what = "unread_input"
names = ["axi_bid", "axi_bresp[0]", "tb_flush_addr[0]", "tb_flush_addr[1]", "tb_flush_addr[2]", "tb_flush_addr[3]", "tb_flush_addr[4]", "tb_flush_addr[5]"]
reason = "the interface ignores the response ID, takes an error from bresp bit 1 alone and ignores the flush address below the 64-byte line"

# Crossings between clk and ring_clk
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.holding", "u_axi_reset_sync.holding", "u_tile_reset_sync.holding", "u_clk_reset_to_ring.holding"]
reason = "rst_n is asserted asynchronously and released through a two-flop synchronizer in each domain that uses it"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset_sync.holding", "u_ring_reset_to_clk.holding"]
reason = "ring_rst_n is asserted asynchronously and released through a two-flop synchronizer in each domain that uses it"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request", "u_ring_regs.acknowledge", "u_ring_node.u_sync.second[0]"]
reason = "the request and acknowledge of the register handshake, and the node's view of the clk reset state, each pass a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.request_data", "u_ring_node.request_write", "u_ring_node.request_address"]
reason = "the node writes the request words no later than the edge that raises the request and holds them until the request falls, the register side copies them once, and the path is bounded to one clk period, which is less than the two-edge latency of the request synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_regs.answer_data", "u_ring_regs.answer_error"]
reason = "the register side writes the answer words at the edge that raises the acknowledge and holds them until the handshake ends, and the path is bounded to one clk period, which is less than the two-edge latency of the acknowledge synchronizer"
