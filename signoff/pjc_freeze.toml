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

# targets of the ECO, fixed from the patch's own count before the run: 1,149 cells (1,131 of the changed cones and
# 18 scan flip-flops) and 782 gates of release 1.0 left without loads. Repair may add a third to the cells, start
# cells are locked in placement and held in repair, and the nets whose pins change (about 3,000) may grow by a
# third for the neighbours that the router moves.
[[goal]]
figure = "cells_added"
max = 1500

[[goal]]
figure = "cells_removed"
max = 782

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
    "_067480_",
    "_067481_",
    "_067482_",
    "_067483_",
    "_067484_",
    "_067485_",
    "_067486_",
    "_067487_",
    "_067488_",
    "_067489_",
    "_067490_",
    "_067491_",
    "_067493_",
    "_067494_",
    "_067495_",
    "_067496_",
    "_067497_",
    "_067498_",
    "_067499_",
    "_067500_",
    "_067525_",
    "_068040_",
    "_068041_",
    "_068042_",
    "_068043_",
    "_068044_",
    "_068045_",
    "_068046_",
    "_068047_",
    "_068048_",
    "_068049_",
    "_068050_",
    "_068051_",
    "_068052_",
    "_068053_",
    "_068054_",
    "_068055_",
    "_068056_",
    "_068057_",
    "_068058_",
    "_068059_",
    "_068060_",
    "_068061_",
    "_068062_",
    "_068063_",
    "_068064_",
    "_068065_",
    "_068066_",
    "_068067_",
    "_068068_",
    "_068069_",
    "_068070_",
    "_068071_",
    "_068072_",
    "_068073_",
    "_068074_",
    "_068075_",
    "_068076_",
    "_068077_",
    "_068078_",
    "_068079_",
    "_068080_",
    "_068081_",
    "_068082_",
    "_068083_",
    "_068084_",
    "_068085_",
    "_068086_",
    "_068087_",
    "_068088_",
    "_068089_",
    "_068090_",
    "_068091_",
    "_068092_",
    "_068093_",
    "_068094_",
    "_068095_",
    "_068096_",
    "_068097_",
    "_068098_",
    "_068099_",
    "_068100_",
    "_068101_",
    "_068102_",
    "_068103_",
    "_068104_",
    "_068105_",
    "_068106_",
    "_068107_",
    "_068108_",
    "_068109_",
    "_068110_",
    "_068111_",
    "_068112_",
    "_068113_",
    "_068114_",
    "_068115_",
    "_068116_",
    "_068117_",
    "_068118_",
    "_068119_",
    "_068120_",
    "_068121_",
    "_068122_",
    "_068123_",
    "_068124_",
    "_068125_",
    "_068126_",
    "_068127_",
    "_068128_",
    "_068129_",
    "_068130_",
    "_068131_",
    "_068132_",
    "_068133_",
    "_068134_",
    "_068135_",
    "_068136_",
    "_068137_",
    "_068138_",
    "_068139_",
    "_068140_",
    "_068141_",
    "_068142_",
    "_068143_",
    "_068144_",
    "_068145_",
    "_068146_",
    "_068147_",
    "_068148_",
    "_068149_",
    "_068150_",
    "_068151_",
    "_068264_",
    "_068265_",
    "_068266_",
    "_068267_",
    "_068268_",
    "_068959_",
    "_068960_",
    "_068961_",
    "_068968_",
    "_069513_",
    "_069514_",
    "_069515_",
    "_069516_",
    "_069517_",
    "_069518_",
    "_069519_",
    "_069520_",
    "_069521_",
    "_069522_",
    "_069523_",
    "_069524_",
    "_069525_",
    "_069527_",
    "_069528_",
    "_069529_",
    "_069530_",
    "_069532_",
    "_069533_",
    "_069773_",
    "_070237_",
    "_070238_",
    "_070239_",
    "_070240_",
    "_070241_",
    "_070242_",
    "_070243_",
    "_070244_",
    "_070245_",
    "_070246_",
    "_070247_",
    "_070248_",
    "_070249_",
    "_070250_",
    "_070333_",
    "_070334_",
    "_070335_",
    "_070336_",
    "_070337_",
    "_070338_",
    "_070339_",
    "_070340_",
    "_070341_",
    "_070342_",
    "_070412_",
    "_070425_",
    "_070426_",
    "_070427_",
    "_070428_",
    "_070429_",
    "_070430_",
    "_070432_",
    "_070433_",
    "_070434_",
    "_070435_",
    "_070436_",
    "_070437_",
    "_070438_",
    "_070439_",
    "_070440_",
    "_070441_",
    "_070442_",
    "_070443_",
    "_070444_",
    "_070445_",
    "_070446_",
    "_070447_",
    "_070448_",
    "_070449_",
    "_070450_",
    "_070451_",
    "_070452_",
    "_070453_",
    "_070454_",
    "_070455_",
    "_070456_",
    "_070457_",
    "_070458_",
    "_070459_",
    "_070460_",
    "_070461_",
    "_070462_",
    "_070463_",
    "_070464_",
    "_070465_",
    "_070466_",
    "_070467_",
    "_070468_",
    "_070469_",
    "_070470_",
    "_070471_",
    "_070472_",
    "_070473_",
    "_070474_",
    "_070475_",
    "_070476_",
    "_070477_",
    "_070478_",
    "_070479_",
    "_070480_",
    "_070481_",
    "_070482_",
    "_070483_",
    "_070484_",
    "_070485_",
    "_070486_",
    "_070493_",
    "_070494_",
    "_070495_",
    "_070496_",
    "_070497_",
    "_070498_",
    "_070499_",
    "_070500_",
    "_070501_",
    "_070502_",
    "_070503_",
    "_070504_",
    "_070505_",
    "_070506_",
    "_070515_",
    "_071601_",
    "_072290_",
    "_072291_",
    "_072295_",
    "_072296_",
    "_072297_",
    "_072298_",
    "_072299_",
    "_072300_",
    "_072301_",
    "_072847_",
    "_073078_",
    "_073079_",
    "_073080_",
    "_073081_",
    "_073082_",
    "_073083_",
    "_073084_",
    "_073085_",
    "_073086_",
    "_073087_",
    "_073088_",
    "_073089_",
    "_073091_",
    "_073092_",
    "_073093_",
    "_073094_",
    "_073095_",
    "_073096_",
    "_073097_",
    "_073929_",
    "_073930_",
    "_073931_",
    "_073932_",
    "_073933_",
    "_073934_",
    "_073935_",
    "_073936_",
    "_073937_",
    "_073938_",
    "_073939_",
    "_073940_",
    "_073941_",
    "_073942_",
    "_073943_",
    "_073944_",
    "_073945_",
    "_073946_",
    "_073947_",
    "_073948_",
    "_073949_",
    "_073950_",
    "_073951_",
    "_073952_",
    "_073953_",
    "_073954_",
    "_073955_",
    "_073956_",
    "_073957_",
    "_073958_",
    "_073959_",
    "_073960_",
    "_073961_",
    "_073962_",
    "_073963_",
    "_073964_",
    "_073965_",
    "_073966_",
    "_073967_",
    "_074184_",
    "_074185_",
    "_074186_",
    "_074187_",
    "_074188_",
    "_074189_",
    "_074190_",
    "_074191_",
    "_074192_",
    "_074193_",
    "_074194_",
    "_074195_",
    "_074196_",
    "_074197_",
    "_074198_",
    "_074199_",
    "_074200_",
    "_074201_",
    "_074202_",
    "_074203_",
    "_074204_",
    "_074205_",
    "_074206_",
    "_074207_",
    "_074208_",
    "_074209_",
    "_074210_",
    "_074211_",
    "_074212_",
    "_074213_",
    "_074214_",
    "_074215_",
    "_074216_",
    "_074217_",
    "_074218_",
    "_074219_",
    "_074220_",
    "_074221_",
    "_074222_",
    "_074223_",
    "_074224_",
    "_074225_",
    "_074226_",
    "_074227_",
    "_074228_",
    "_074229_",
    "_074230_",
    "_074231_",
    "_074232_",
    "_074233_",
    "_074234_",
    "_074235_",
    "_074236_",
    "_074237_",
    "_074238_",
    "_074239_",
    "_074240_",
    "_074241_",
    "_074242_",
    "_074243_",
    "_074244_",
    "_074245_",
    "_074246_",
    "_074247_",
    "_074248_",
    "_074249_",
    "_074250_",
    "_074251_",
    "_074252_",
    "_074253_",
    "_074254_",
    "_074255_",
    "_074256_",
    "_074257_",
    "_074258_",
    "_074259_",
    "_074260_",
    "_074261_",
    "_074262_",
    "_074263_",
    "_074264_",
    "_074265_",
    "_074266_",
    "_074612_",
    "_075118_",
    "_075119_",
    "_075120_",
    "_075121_",
    "_075122_",
    "_075123_",
    "_075124_",
    "_075125_",
    "_075126_",
    "_075127_",
    "_075128_",
    "_075129_",
    "_075130_",
    "_076755_",
    "_076756_",
    "_076757_",
    "_076758_",
    "_076759_",
    "_076760_",
    "_076761_",
    "_076762_",
    "_080218_",
    "_080460_",
    "_080461_",
    "_080539_",
    "_080571_",
    "_080572_",
    "_080573_",
    "_080574_",
    "_080575_",
    "_080576_",
    "_080577_",
    "_080578_",
    "_080579_",
    "_080580_",
    "_080581_",
    "_080582_",
    "_080583_",
    "_080584_",
    "_080585_",
    "_080586_",
    "_080587_",
    "_080588_",
    "_080649_",
    "_080650_",
    "_080654_",
    "_080655_",
    "_080656_",
    "_081019_",
    "_081020_",
    "_081021_",
    "_081022_",
    "_081222_",
    "_081259_",
    "_081260_",
    "_081274_",
    "_081370_",
    "_081513_",
    "_081514_",
    "_081515_",
    "_081516_",
    "_081517_",
    "_081518_",
    "_082035_",
    "_082036_",
    "_082037_",
    "_082038_",
    "_082114_",
    "_085184_",
    "_085185_",
    "_085186_",
    "_085187_",
    "_085188_",
    "_085189_",
    "_085190_",
    "_085191_",
    "_085192_",
    "_085193_",
    "_085194_",
    "_085195_",
    "_085196_",
    "_085197_",
    "_086282_",
    "_086283_",
    "_086285_",
    "_086286_",
    "_086287_",
    "_086317_",
    "_086318_",
    "_086319_",
    "_086320_",
    "_086321_",
    "_086322_",
    "_086323_",
    "_086324_",
    "_086325_",
    "_086326_",
    "_086327_",
    "_086328_",
    "_086329_",
    "_086330_",
    "_086331_",
    "_086332_",
    "_086333_",
    "_086334_",
    "_086335_",
    "_086336_",
    "_086337_",
    "_086338_",
    "_086339_",
    "_086340_",
    "_086341_",
    "_086342_",
    "_086343_",
    "_086344_",
    "_086345_",
    "_086346_",
    "_087646_",
    "_087657_",
    "_087658_",
    "_087659_",
    "_087660_",
    "_087661_",
    "_087662_",
    "_087761_",
    "_087762_",
    "_087763_",
    "_087764_",
    "_087765_",
    "_087766_",
    "_087767_",
    "_087768_",
    "_087769_",
    "_087770_",
    "_087771_",
    "_087772_",
    "_087773_",
    "_087774_",
    "_087775_",
    "_087776_",
    "_087777_",
    "_087778_",
    "_089130_",
    "_089131_",
    "_089132_",
    "_089133_",
    "_089134_",
    "_089135_",
    "_089136_",
    "_089137_",
    "_089138_",
    "_089139_",
    "_089140_",
    "_089141_",
    "_089142_",
    "_089143_",
    "_089144_",
    "_089145_",
    "_089146_",
    "_089147_",
    "_089148_",
    "_089149_",
    "_089150_",
    "_089151_",
    "_089152_",
    "_089153_",
    "_089154_",
    "_089155_",
    "_089156_",
    "_089157_",
    "_089158_",
    "_089159_",
    "_089160_",
    "_089161_",
    "_089162_",
    "_089163_",
    "_089164_",
    "_089165_",
    "_089166_",
    "_089167_",
    "_089168_",
    "_089169_",
    "_089170_",
    "_089171_",
    "_089172_",
    "_089173_",
    "_089174_",
    "_089175_",
    "_089176_",
    "_089177_",
    "_089178_",
    "_089179_",
    "_089180_",
    "_089181_",
    "_089182_",
    "_089183_",
    "_089184_",
    "_089185_",
    "_089186_",
    "_089187_",
    "_089188_",
    "_089189_",
    "_089190_",
    "_089191_",
    "_089192_",
    "_089193_",
    "_089194_",
    "_089195_",
    "_089196_",
    "_089197_",
    "_089198_",
    "_089199_",
    "_089200_",
    "_089201_",
    "_089202_",
    "_089203_",
    "_089204_",
    "_089205_",
    "_089206_",
    "_089207_",
    "_089208_",
    "_089209_",
    "_089210_",
    "_089211_",
    "_089212_",
    "_089213_",
    "_089214_",
    "_089215_",
    "_089216_",
    "_089217_",
    "_089218_",
    "_089219_",
    "_089220_",
    "_089221_",
    "_089222_",
    "_089223_",
    "_089224_",
    "_089225_",
    "_089226_",
    "_089227_",
    "_089228_",
    "_089229_",
    "_089230_",
    "_089231_",
    "_089232_",
    "_089233_",
    "_089234_",
    "_089235_",
    "_089236_",
    "_089237_",
    "_089238_",
    "_089239_",
    "_089240_",
    "_089250_",
    "_089251_",
    "_089252_",
    "_089253_",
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
    "_089562_",
    "_090228_",
    "_090229_",
    "_092192_",
    "_092194_",
    "_092195_",
    "_092197_",
    "_092268_",
    "_092269_",
    "_092270_",
    "_092271_",
    "_095629_",
    "_095630_",
    "_095631_",
    "_095632_",
    "_095633_",
    "_096702_",
    "_096703_",
    "_096704_",
    "_096705_",
    "_096706_",
    "_096707_",
    "_097496_",
    "_097497_",
    "_097498_",
    "_097499_",
    "_098198_",
    "_099147_",
    "_099148_",
    "_099336_",
    "_099347_",
    "_099348_",
    "_099349_",
    "_100888_",
    "_100889_",
    "_100890_",
    "_100891_",
    "_100892_",
    "_100893_",
    "_100894_",
    "_100895_",
    "_100904_",
    "_101099_",
    "_102207_",
    "_102209_",
    "_102210_",
    "_105721_",
    "_106649_",
    "_106650_",
    "_106651_",
    "_106652_",
    "_106653_",
    "rebuffer2034",
    "rebuffer2568",
    "rebuffer2571",
    "rebuffer3235",
    "rebuffer529",
    "rebuffer530",
    "rebuffer612",
    "rebuffer613",
    "rebuffer614",
    "rebuffer615",
    "rebuffer616",
    "rebuffer617",
    "rebuffer618",
    "rebuffer619",
    "rebuffer620",
    "rebuffer621",
    "rebuffer622",
    "rebuffer623",
    "rebuffer624",
    "rebuffer625",
    "rebuffer626",
    "rebuffer627",
    "rebuffer635",
    "rebuffer639",
    "rebuffer641",
    "rebuffer644",
    "remap4263",
    "remap4264",
    "remap4265",
]
