include = "signoff/pjc.limits.toml"
name = "pjc-freeze"
design = "$source/design.json"

[vars]
layout = "build/freeze"
source = "build/freeze/src"
start = "build/pjc"

[files]
synth = "$layout/synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pjc_func.sdc"]
vars = { PJC_LEVEL = "pjc" }

[[mode]]
name = "shift"
sdc = ["constraints/pjc_shift.sdc"]
vars = { PJC_LEVEL = "pjc" }

[[mode]]
name = "capture"
sdc = ["constraints/pjc_capture.sdc"]
vars = { PJC_LEVEL = "pjc" }

[[macro]]
name = "fakeram7_64x28"
model = ["$source/tb/models/fakeram7_64x28.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["$source/tb/models/fakeregfile_32x46.sv"]

[[timing.port]]
name = ["rst_n"]
modes = ["capture"]
input_pct = [0.0, 50.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 2

[power]
workload = "test=workload"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after global placement"

[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "AHB-Lite transfer type bit 0 only tells BUSY from IDLE and SEQ from NONSEQ, and both pairs get the same response"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.request", "u_cdc.acknowledge", "u_cdc.reset_flag"]
reason = "four-phase handshake levels and the core-reset flag, each into a two-flip-flop pjc_sync"

[[crossing]]
scheme = "qualified"
from = ["u_regs.request_address", "u_regs.request_data", "u_regs.request_write", "u_regs.request_bank", "u_regs.request_config"]
reason = "held by the fabric while the request is high; the core copies them only after its synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.response_data", "u_cdc.response_error"]
reason = "held by the core while the acknowledge is high; the fabric takes them only after its synchronized acknowledge rises"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.first_stage", "u_core_reset_sync.second_stage", "u_core_reset_stage.first_stage"]
modes = ["func"]
reason = "asynchronous assertion into the reset synchronizer, whose output passes a second two-flip-flop pjc_sync, so that assertion and release are both synchronized"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_fabric_reset_sync.first_stage", "u_fabric_reset_sync.second_stage", "u_fabric_reset_stage.first_stage"]
modes = ["func"]
reason = "asynchronous assertion into the reset synchronizer, whose output passes a second two-flip-flop pjc_sync, so that assertion and release are both synchronized"

[[crossing]]
scheme = "other"
from = ["rst_n", "hresetn"]
modes = ["capture", "shift"]
reason = "in test modes scan_mode bypasses both synchronizers and the tester drives the reset ports as timed inputs of the local reset registers"

# targets of the ECO, fixed from the patch's own count: 1,193 cells (1,175 of the changed cones and 18 scan
# flip-flops) and 727 gates of release 1.0 left without loads. Repair may add a third to the cells, start
# cells are locked in placement and held in repair, and the nets whose pins change (about 3,000) may grow by a
# third for the neighbours that the router moves.
[[goal]]
figure = "cells_added"
max = 1600

[[goal]]
figure = "cells_removed"
max = 727

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 4000

[frozen]
start = "$start/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the new flip-flops (FREEZE in the fabric and the core, and each engine's slot FREEZE pipeline) are new sinks of the clock tree, and the gates named after them are release 1.0's cones of the changed registers, which the patch leaves without loads and removes"
# the new sinks, then the removed gates, written by scripts/frozen_except.py from the patch's list
except = [
    "u_regs.ctrl_freeze*",
    "u_cdc.cfg_freeze*",
    "g_engine[*].u_engine.slot_freeze[*]*",
    # removed gates
    "_066958_",
    "_067224_",
    "_067347_",
    "_067356_",
    "_067357_",
    "_067526_",
    "_067527_",
    "_067528_",
    "_069117_",
    "_070188_",
    "_078589_",
    "_078590_",
    "_078591_",
    "_078592_",
    "_078593_",
    "_078594_",
    "_078595_",
    "_078596_",
    "_078597_",
    "_078598_",
    "_078599_",
    "_078600_",
    "_078601_",
    "_078602_",
    "_078603_",
    "_078604_",
    "_078605_",
    "_078606_",
    "_078607_",
    "_078608_",
    "_078830_",
    "_078831_",
    "_078832_",
    "_078833_",
    "_079436_",
    "_079437_",
    "_079438_",
    "_079439_",
    "_079440_",
    "_079441_",
    "_079442_",
    "_079443_",
    "_082009_",
    "_082010_",
    "_082011_",
    "_082012_",
    "_082013_",
    "_082014_",
    "_082015_",
    "_082016_",
    "_082017_",
    "_082018_",
    "_082019_",
    "_082020_",
    "_082021_",
    "_082022_",
    "_082023_",
    "_082024_",
    "_082025_",
    "_082026_",
    "_082027_",
    "_082028_",
    "_082029_",
    "_082030_",
    "_082031_",
    "_082032_",
    "_082033_",
    "_082034_",
    "_082035_",
    "_082036_",
    "_082037_",
    "_082038_",
    "_082039_",
    "_082042_",
    "_082043_",
    "_082044_",
    "_082046_",
    "_082047_",
    "_082056_",
    "_089241_",
    "_089242_",
    "_089243_",
    "_089244_",
    "_089245_",
    "_089246_",
    "_089247_",
    "_089248_",
    "_089249_",
    "_089250_",
    "_089251_",
    "_089252_",
    "_089253_",
    "_089254_",
    "_089255_",
    "_089256_",
    "_089257_",
    "_089258_",
    "_089259_",
    "_089260_",
    "_089261_",
    "_089262_",
    "_089263_",
    "_089264_",
    "_089265_",
    "_089266_",
    "_089267_",
    "_089268_",
    "_089269_",
    "_089270_",
    "_089271_",
    "_089272_",
    "_089273_",
    "_089274_",
    "_089275_",
    "_089276_",
    "_089277_",
    "_089278_",
    "_089279_",
    "_089280_",
    "_089281_",
    "_089282_",
    "_089283_",
    "_089284_",
    "_089285_",
    "_089286_",
    "_089287_",
    "_089288_",
    "_089289_",
    "_089290_",
    "_089291_",
    "_089292_",
    "_089293_",
    "_089294_",
    "_089295_",
    "_089296_",
    "_089297_",
    "_089298_",
    "_089299_",
    "_089300_",
    "_089301_",
    "_089302_",
    "_089303_",
    "_089304_",
    "_089305_",
    "_089306_",
    "_089307_",
    "_089308_",
    "_089309_",
    "_089310_",
    "_089311_",
    "_089312_",
    "_089313_",
    "_089314_",
    "_089315_",
    "_089316_",
    "_089324_",
    "_089325_",
    "_089326_",
    "_089327_",
    "_089328_",
    "_089329_",
    "_089330_",
    "_089331_",
    "_089332_",
    "_089333_",
    "_089334_",
    "_089335_",
    "_089336_",
    "_089337_",
    "_089338_",
    "_089339_",
    "_089340_",
    "_089341_",
    "_089342_",
    "_089343_",
    "_089344_",
    "_089345_",
    "_089346_",
    "_089347_",
    "_089348_",
    "_089349_",
    "_089350_",
    "_089351_",
    "_089352_",
    "_089353_",
    "_089354_",
    "_089355_",
    "_089356_",
    "_089357_",
    "_089358_",
    "_089359_",
    "_089360_",
    "_089361_",
    "_089362_",
    "_089363_",
    "_089364_",
    "_089365_",
    "_089366_",
    "_089367_",
    "_089368_",
    "_089369_",
    "_089370_",
    "_089371_",
    "_089372_",
    "_089373_",
    "_089374_",
    "_089375_",
    "_089376_",
    "_089377_",
    "_089378_",
    "_089379_",
    "_089380_",
    "_089381_",
    "_089382_",
    "_089383_",
    "_089384_",
    "_089385_",
    "_089386_",
    "_089387_",
    "_089388_",
    "_089389_",
    "_089390_",
    "_089391_",
    "_089392_",
    "_089393_",
    "_089394_",
    "_089395_",
    "_089396_",
    "_089397_",
    "_089398_",
    "_089399_",
    "_089400_",
    "_089401_",
    "_089402_",
    "_089403_",
    "_089404_",
    "_089405_",
    "_089406_",
    "_089407_",
    "_089408_",
    "_089409_",
    "_089410_",
    "_089411_",
    "_089412_",
    "_089413_",
    "_089414_",
    "_089415_",
    "_089416_",
    "_089417_",
    "_089418_",
    "_089419_",
    "_089420_",
    "_089421_",
    "_089422_",
    "_089423_",
    "_089424_",
    "_089425_",
    "_089426_",
    "_089427_",
    "_089428_",
    "_089429_",
    "_089430_",
    "_089431_",
    "_089432_",
    "_089433_",
    "_089434_",
    "_089435_",
    "_089436_",
    "_089437_",
    "_089438_",
    "_089439_",
    "_089440_",
    "_089441_",
    "_089442_",
    "_089443_",
    "_089444_",
    "_089445_",
    "_089446_",
    "_089447_",
    "_089448_",
    "_089449_",
    "_089450_",
    "_089451_",
    "_089452_",
    "_089453_",
    "_089454_",
    "_089455_",
    "_089456_",
    "_089457_",
    "_089458_",
    "_089459_",
    "_089460_",
    "_089461_",
    "_089462_",
    "_089463_",
    "_089464_",
    "_089465_",
    "_089466_",
    "_089467_",
    "_089468_",
    "_089469_",
    "_089470_",
    "_089471_",
    "_089472_",
    "_089473_",
    "_089474_",
    "_089475_",
    "_089478_",
    "_089479_",
    "_089480_",
    "_089481_",
    "_089482_",
    "_089483_",
    "_089484_",
    "_089485_",
    "_089486_",
    "_089487_",
    "_089488_",
    "_089489_",
    "_089490_",
    "_089491_",
    "_089492_",
    "_089493_",
    "_089494_",
    "_089495_",
    "_089496_",
    "_089497_",
    "_089498_",
    "_089499_",
    "_089500_",
    "_089501_",
    "_089502_",
    "_089503_",
    "_089504_",
    "_089505_",
    "_089506_",
    "_089507_",
    "_089508_",
    "_089509_",
    "_089510_",
    "_089511_",
    "_089512_",
    "_089513_",
    "_089514_",
    "_089515_",
    "_089516_",
    "_089517_",
    "_089518_",
    "_089519_",
    "_089520_",
    "_089521_",
    "_089522_",
    "_089523_",
    "_089524_",
    "_089525_",
    "_089526_",
    "_089527_",
    "_089528_",
    "_089529_",
    "_089530_",
    "_089531_",
    "_089532_",
    "_089533_",
    "_089534_",
    "_089535_",
    "_089536_",
    "_089537_",
    "_089538_",
    "_089539_",
    "_089540_",
    "_089541_",
    "_089542_",
    "_089543_",
    "_089544_",
    "_089545_",
    "_089546_",
    "_089547_",
    "_089548_",
    "_089549_",
    "_089550_",
    "_089551_",
    "_089552_",
    "_089553_",
    "_089554_",
    "_089555_",
    "_089556_",
    "_089557_",
    "_089558_",
    "_089559_",
    "_089560_",
    "_089561_",
    "_089562_",
    "_089563_",
    "_089564_",
    "_089565_",
    "_089566_",
    "_089567_",
    "_089568_",
    "_089569_",
    "_089570_",
    "_089571_",
    "_089572_",
    "_089573_",
    "_089574_",
    "_089575_",
    "_089576_",
    "_089577_",
    "_089578_",
    "_089579_",
    "_089580_",
    "_089581_",
    "_089582_",
    "_089583_",
    "_089584_",
    "_089585_",
    "_089586_",
    "_089587_",
    "_089588_",
    "_089589_",
    "_089590_",
    "_089591_",
    "_089592_",
    "_089593_",
    "_089594_",
    "_089595_",
    "_089596_",
    "_089597_",
    "_089598_",
    "_090021_",
    "_090022_",
    "_090023_",
    "_090024_",
    "_090025_",
    "_090026_",
    "_090042_",
    "_090043_",
    "_090044_",
    "_090045_",
    "_090046_",
    "_090047_",
    "_090048_",
    "_090049_",
    "_090050_",
    "_090051_",
    "_090052_",
    "_090053_",
    "_090054_",
    "_090055_",
    "_090056_",
    "_090057_",
    "_090058_",
    "_090059_",
    "_090060_",
    "_090061_",
    "_090062_",
    "_090063_",
    "_090064_",
    "_090065_",
    "_090066_",
    "_090067_",
    "_090068_",
    "_090069_",
    "_090070_",
    "_090071_",
    "_090072_",
    "_090073_",
    "_090074_",
    "_090075_",
    "_090076_",
    "_090077_",
    "_090078_",
    "_090079_",
    "_090080_",
    "_090081_",
    "_090082_",
    "_090083_",
    "_090084_",
    "_090085_",
    "_090086_",
    "_090087_",
    "_090088_",
    "_090089_",
    "_090090_",
    "_090091_",
    "_090092_",
    "_090093_",
    "_090094_",
    "_090095_",
    "_090096_",
    "_090097_",
    "_090098_",
    "_090099_",
    "_090100_",
    "_090101_",
    "_090102_",
    "_090103_",
    "_090104_",
    "_090105_",
    "_090106_",
    "_090107_",
    "_090108_",
    "_090109_",
    "_090110_",
    "_090111_",
    "_090734_",
    "_090735_",
    "_090736_",
    "_090737_",
    "_090738_",
    "_090739_",
    "_090740_",
    "_090741_",
    "_090742_",
    "_090743_",
    "_090744_",
    "_090745_",
    "_090746_",
    "_090747_",
    "_090748_",
    "_090749_",
    "_090750_",
    "_090751_",
    "_090752_",
    "_090753_",
    "_090754_",
    "_090755_",
    "_090756_",
    "_090757_",
    "_090758_",
    "_090759_",
    "_090760_",
    "_090761_",
    "_090762_",
    "_090763_",
    "_090764_",
    "_090765_",
    "_090766_",
    "_090767_",
    "_090768_",
    "_090769_",
    "_090770_",
    "_090771_",
    "_090772_",
    "_090773_",
    "_090774_",
    "_090775_",
    "_090776_",
    "_090777_",
    "_090778_",
    "_090779_",
    "_090780_",
    "_090781_",
    "_090782_",
    "_090783_",
    "_090784_",
    "_090785_",
    "_090786_",
    "_090787_",
    "_090788_",
    "_090789_",
    "_090790_",
    "_090791_",
    "_090792_",
    "_090793_",
    "_090794_",
    "_090795_",
    "_090796_",
    "_090797_",
    "_090798_",
    "_090799_",
    "_090800_",
    "_090801_",
    "_090802_",
    "_090803_",
    "_090804_",
    "_090805_",
    "_090806_",
    "_090807_",
    "_090808_",
    "_090809_",
    "_090859_",
    "_090860_",
    "_090861_",
    "_090862_",
    "_090863_",
    "_090864_",
    "_090865_",
    "_090866_",
    "_090867_",
    "_090868_",
    "_090869_",
    "_090870_",
    "_090871_",
    "_090872_",
    "_090873_",
    "_090874_",
    "_090875_",
    "_090876_",
    "_090877_",
    "_090878_",
    "_090879_",
    "_090880_",
    "_090881_",
    "_090882_",
    "_090883_",
    "_090884_",
    "_090885_",
    "_090886_",
    "_090887_",
    "_090888_",
    "_090889_",
    "_090890_",
    "_090891_",
    "_090892_",
    "_090893_",
    "_090894_",
    "_090895_",
    "_090896_",
    "_090897_",
    "_090898_",
    "_090899_",
    "_090900_",
    "_090901_",
    "_090902_",
    "_090903_",
    "_090904_",
    "_090905_",
    "_090906_",
    "_090907_",
    "_090908_",
    "_090909_",
    "_090910_",
    "_090911_",
    "_090912_",
    "_090913_",
    "_090914_",
    "_090915_",
    "_090916_",
    "_090917_",
    "_090918_",
    "_090919_",
    "_090920_",
    "_090921_",
    "_090922_",
    "_090923_",
    "_090924_",
    "_090925_",
    "_090926_",
    "_090927_",
    "_090928_",
    "_090929_",
    "_090930_",
    "_090931_",
    "_090932_",
    "_090933_",
    "_090934_",
    "_093367_",
    "_093896_",
    "_093919_",
    "_098101_",
    "_098102_",
    "_098103_",
    "_098104_",
    "_098105_",
    "_098106_",
    "_098107_",
    "_098108_",
    "_098109_",
    "_098110_",
    "_098111_",
    "_098112_",
    "_098113_",
    "_098114_",
    "_098115_",
    "_098116_",
    "_098117_",
    "_098118_",
    "_098119_",
    "_098120_",
    "_098121_",
    "_098122_",
    "_098123_",
    "_098124_",
    "_098125_",
    "_098337_",
    "_098338_",
    "_098339_",
    "_098340_",
    "_098341_",
    "_098342_",
    "_100345_",
    "_100347_",
    "_100348_",
    "_100349_",
    "_100350_",
    "_100351_",
    "_100352_",
    "_100353_",
    "_100355_",
    "_100400_",
    "_100401_",
    "rebuffer1855",
    "rebuffer2201",
    "rebuffer2472",
    "rebuffer2473",
    "rebuffer3524",
    "rebuffer636",
    "rebuffer637",
    "rebuffer638",
    "rebuffer639",
    "rebuffer640",
    "rebuffer641",
    "rebuffer642",
    "rebuffer643",
    "rebuffer644",
    "rebuffer645",
    "rebuffer646",
    "rebuffer647",
    "rebuffer648",
    "rebuffer649",
    "rebuffer650",
    "rebuffer651",
    "rebuffer654",
    "rebuffer655",
    "rebuffer656",
    "rebuffer657",
    "rebuffer658",
]
