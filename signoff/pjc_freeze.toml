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

# targets of the ECO, fixed from the patch's own count: 1,198 cells (1,180 of the changed cones and 18 scan
# flip-flops) and 783 gates of release 1.0 left without loads. Repair may add a third to the cells, start
# cells are locked in placement and held in repair, and the nets whose pins change (about 3,000) may grow by a
# third for the neighbours that the router moves.
[[goal]]
figure = "cells_added"
max = 1600

[[goal]]
figure = "cells_removed"
max = 783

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
    "_063839_",
    "_063840_",
    "_063841_",
    "_064972_",
    "_064973_",
    "_064974_",
    "_064975_",
    "_064976_",
    "_064977_",
    "_064978_",
    "_064979_",
    "_064980_",
    "_066533_",
    "_066534_",
    "_067355_",
    "_067356_",
    "_067357_",
    "_067358_",
    "_067359_",
    "_067360_",
    "_067361_",
    "_067362_",
    "_067363_",
    "_067364_",
    "_067365_",
    "_067366_",
    "_067367_",
    "_067368_",
    "_067369_",
    "_067590_",
    "_067591_",
    "_067592_",
    "_067593_",
    "_067594_",
    "_067595_",
    "_067596_",
    "_067597_",
    "_067598_",
    "_067599_",
    "_067600_",
    "_067601_",
    "_067602_",
    "_067603_",
    "_067604_",
    "_067605_",
    "_067606_",
    "_067607_",
    "_067608_",
    "_067609_",
    "_067610_",
    "_067611_",
    "_067612_",
    "_067613_",
    "_067614_",
    "_067615_",
    "_067616_",
    "_067617_",
    "_068378_",
    "_068379_",
    "_068380_",
    "_068381_",
    "_068442_",
    "_068460_",
    "_068852_",
    "_068853_",
    "_068864_",
    "_068865_",
    "_069202_",
    "_069203_",
    "_069344_",
    "_069520_",
    "_069521_",
    "_069522_",
    "_069523_",
    "_069524_",
    "_069528_",
    "_069786_",
    "_070119_",
    "_071206_",
    "_071207_",
    "_071208_",
    "_071209_",
    "_071210_",
    "_071211_",
    "_071212_",
    "_071213_",
    "_072961_",
    "_072962_",
    "_072963_",
    "_072964_",
    "_072965_",
    "_073926_",
    "_073927_",
    "_073928_",
    "_073929_",
    "_074139_",
    "_074140_",
    "_074141_",
    "_074142_",
    "_074143_",
    "_074144_",
    "_074145_",
    "_074146_",
    "_074147_",
    "_074148_",
    "_074149_",
    "_074549_",
    "_074550_",
    "_074551_",
    "_074552_",
    "_074553_",
    "_074554_",
    "_074555_",
    "_074556_",
    "_074557_",
    "_074558_",
    "_074559_",
    "_074560_",
    "_074982_",
    "_074983_",
    "_074984_",
    "_074985_",
    "_074986_",
    "_074987_",
    "_074988_",
    "_074989_",
    "_074990_",
    "_076628_",
    "_076629_",
    "_076630_",
    "_076631_",
    "_080999_",
    "_081000_",
    "_081001_",
    "_081002_",
    "_081003_",
    "_081004_",
    "_081005_",
    "_081006_",
    "_081007_",
    "_081008_",
    "_081009_",
    "_081010_",
    "_081011_",
    "_081012_",
    "_081013_",
    "_081014_",
    "_081015_",
    "_081016_",
    "_081017_",
    "_081018_",
    "_081019_",
    "_081020_",
    "_081021_",
    "_081022_",
    "_081023_",
    "_081024_",
    "_081025_",
    "_081026_",
    "_081027_",
    "_081028_",
    "_081029_",
    "_081030_",
    "_081031_",
    "_081032_",
    "_081033_",
    "_081034_",
    "_081035_",
    "_081036_",
    "_081037_",
    "_081038_",
    "_081039_",
    "_081040_",
    "_081041_",
    "_081042_",
    "_081043_",
    "_081044_",
    "_081045_",
    "_081046_",
    "_081047_",
    "_081048_",
    "_081049_",
    "_081050_",
    "_081051_",
    "_081052_",
    "_081053_",
    "_081054_",
    "_081055_",
    "_081056_",
    "_081057_",
    "_081058_",
    "_081059_",
    "_081060_",
    "_081061_",
    "_081062_",
    "_081063_",
    "_081064_",
    "_081065_",
    "_081066_",
    "_081067_",
    "_081068_",
    "_081069_",
    "_081070_",
    "_081071_",
    "_081072_",
    "_081073_",
    "_081074_",
    "_081075_",
    "_081076_",
    "_081077_",
    "_081078_",
    "_081079_",
    "_081080_",
    "_081081_",
    "_081082_",
    "_081083_",
    "_081084_",
    "_081085_",
    "_081086_",
    "_081087_",
    "_081088_",
    "_081089_",
    "_081090_",
    "_081091_",
    "_081092_",
    "_081093_",
    "_081094_",
    "_081095_",
    "_081096_",
    "_081097_",
    "_081098_",
    "_081099_",
    "_081100_",
    "_081101_",
    "_081102_",
    "_081103_",
    "_081104_",
    "_081105_",
    "_081106_",
    "_081107_",
    "_081999_",
    "_082528_",
    "_082529_",
    "_082549_",
    "_082550_",
    "_082552_",
    "_082553_",
    "_082554_",
    "_082555_",
    "_083010_",
    "_083015_",
    "_083016_",
    "_083017_",
    "_083019_",
    "_083020_",
    "_083053_",
    "_083059_",
    "_083060_",
    "_083061_",
    "_083104_",
    "_083245_",
    "_083251_",
    "_083252_",
    "_083377_",
    "_083378_",
    "_083379_",
    "_083380_",
    "_083381_",
    "_083382_",
    "_083383_",
    "_084550_",
    "_084551_",
    "_084552_",
    "_084553_",
    "_084554_",
    "_084555_",
    "_084556_",
    "_084557_",
    "_084558_",
    "_084559_",
    "_084560_",
    "_084561_",
    "_084562_",
    "_084563_",
    "_084564_",
    "_084565_",
    "_084566_",
    "_084567_",
    "_084568_",
    "_084569_",
    "_084570_",
    "_084571_",
    "_084572_",
    "_084573_",
    "_084574_",
    "_084575_",
    "_084576_",
    "_084577_",
    "_084578_",
    "_084579_",
    "_084580_",
    "_084581_",
    "_084582_",
    "_084583_",
    "_084584_",
    "_084585_",
    "_084586_",
    "_084587_",
    "_084588_",
    "_084589_",
    "_084590_",
    "_084591_",
    "_084592_",
    "_084593_",
    "_084594_",
    "_084595_",
    "_084596_",
    "_084597_",
    "_084598_",
    "_084599_",
    "_084600_",
    "_084601_",
    "_084602_",
    "_084603_",
    "_084604_",
    "_084605_",
    "_084606_",
    "_084607_",
    "_084608_",
    "_084609_",
    "_084610_",
    "_084611_",
    "_084612_",
    "_084613_",
    "_084614_",
    "_084615_",
    "_084616_",
    "_084617_",
    "_084618_",
    "_084619_",
    "_084620_",
    "_084621_",
    "_084622_",
    "_084623_",
    "_084624_",
    "_084625_",
    "_084626_",
    "_084627_",
    "_084631_",
    "_084632_",
    "_084633_",
    "_084634_",
    "_084635_",
    "_084636_",
    "_084637_",
    "_084638_",
    "_084639_",
    "_084640_",
    "_084641_",
    "_084642_",
    "_085247_",
    "_085248_",
    "_085249_",
    "_085250_",
    "_085251_",
    "_085252_",
    "_085253_",
    "_085254_",
    "_085255_",
    "_085256_",
    "_085257_",
    "_085258_",
    "_085259_",
    "_085260_",
    "_085261_",
    "_085262_",
    "_085263_",
    "_085264_",
    "_085265_",
    "_085266_",
    "_085267_",
    "_085268_",
    "_085269_",
    "_085270_",
    "_085271_",
    "_085272_",
    "_085273_",
    "_085274_",
    "_085275_",
    "_085276_",
    "_085277_",
    "_085278_",
    "_085279_",
    "_085280_",
    "_085281_",
    "_085282_",
    "_085283_",
    "_085284_",
    "_085288_",
    "_085289_",
    "_085290_",
    "_085291_",
    "_085292_",
    "_085293_",
    "_085294_",
    "_085295_",
    "_085296_",
    "_085297_",
    "_085298_",
    "_085299_",
    "_085300_",
    "_085301_",
    "_085302_",
    "_085303_",
    "_085304_",
    "_085305_",
    "_085306_",
    "_085307_",
    "_085308_",
    "_085309_",
    "_085310_",
    "_085311_",
    "_089574_",
    "_089575_",
    "_089576_",
    "_089577_",
    "_089609_",
    "_089610_",
    "_089611_",
    "_089612_",
    "_089619_",
    "_089626_",
    "_089627_",
    "_089641_",
    "_089642_",
    "_089643_",
    "_089669_",
    "_089674_",
    "_089675_",
    "_089676_",
    "_089677_",
    "_089678_",
    "_089679_",
    "_089680_",
    "_089681_",
    "_089682_",
    "_089683_",
    "_089684_",
    "_089685_",
    "_089686_",
    "_089687_",
    "_089688_",
    "_089689_",
    "_089690_",
    "_089691_",
    "_089692_",
    "_089693_",
    "_089694_",
    "_089695_",
    "_089696_",
    "_089697_",
    "_089698_",
    "_089699_",
    "_089700_",
    "_089701_",
    "_089702_",
    "_089703_",
    "_089704_",
    "_089705_",
    "_089706_",
    "_089707_",
    "_089708_",
    "_089709_",
    "_089710_",
    "_089711_",
    "_089712_",
    "_089713_",
    "_089714_",
    "_089715_",
    "_089716_",
    "_089717_",
    "_089718_",
    "_089719_",
    "_089720_",
    "_089721_",
    "_089722_",
    "_089723_",
    "_089724_",
    "_089725_",
    "_089726_",
    "_089727_",
    "_089728_",
    "_089729_",
    "_089730_",
    "_089731_",
    "_089732_",
    "_089733_",
    "_089734_",
    "_089735_",
    "_089736_",
    "_089737_",
    "_089738_",
    "_089739_",
    "_089740_",
    "_089741_",
    "_089742_",
    "_089743_",
    "_089744_",
    "_089745_",
    "_089746_",
    "_089747_",
    "_089748_",
    "_089749_",
    "_089750_",
    "_089751_",
    "_089752_",
    "_089753_",
    "_089754_",
    "_091456_",
    "_091457_",
    "_091458_",
    "_091459_",
    "_091460_",
    "_091461_",
    "_091462_",
    "_091463_",
    "_091464_",
    "_091465_",
    "_091466_",
    "_091467_",
    "_091468_",
    "_091469_",
    "_091470_",
    "_091471_",
    "_091472_",
    "_091473_",
    "_091474_",
    "_091475_",
    "_091476_",
    "_091477_",
    "_091478_",
    "_091479_",
    "_091480_",
    "_091481_",
    "_091482_",
    "_091483_",
    "_091484_",
    "_091485_",
    "_091486_",
    "_091487_",
    "_091488_",
    "_091489_",
    "_091490_",
    "_091491_",
    "_091492_",
    "_091493_",
    "_091494_",
    "_091495_",
    "_091496_",
    "_091497_",
    "_091498_",
    "_091499_",
    "_091986_",
    "_091987_",
    "_091988_",
    "_091989_",
    "_091990_",
    "_091991_",
    "_091992_",
    "_091993_",
    "_091994_",
    "_091995_",
    "_091996_",
    "_091997_",
    "_091998_",
    "_091999_",
    "_092000_",
    "_092001_",
    "_092002_",
    "_092003_",
    "_092004_",
    "_092005_",
    "_092006_",
    "_092007_",
    "_092008_",
    "_092009_",
    "_092010_",
    "_092011_",
    "_092012_",
    "_092013_",
    "_092014_",
    "_092015_",
    "_092016_",
    "_092017_",
    "_092018_",
    "_092019_",
    "_092020_",
    "_092021_",
    "_092022_",
    "_092023_",
    "_092024_",
    "_092025_",
    "_092026_",
    "_092027_",
    "_092028_",
    "_092029_",
    "_092030_",
    "_092031_",
    "_092032_",
    "_092033_",
    "_092034_",
    "_092035_",
    "_092036_",
    "_092037_",
    "_092038_",
    "_092039_",
    "_092040_",
    "_092041_",
    "_092042_",
    "_092043_",
    "_092044_",
    "_092045_",
    "_095247_",
    "_095248_",
    "_095249_",
    "_095250_",
    "_095251_",
    "_095252_",
    "_095253_",
    "_095254_",
    "_095255_",
    "_095256_",
    "_095257_",
    "_095258_",
    "_095259_",
    "_095260_",
    "_099553_",
    "_099556_",
    "_099557_",
    "_099558_",
    "_099559_",
    "_099560_",
    "_099561_",
    "_099562_",
    "_099563_",
    "_099564_",
    "_099565_",
    "_099566_",
    "_099567_",
    "_099568_",
    "_099569_",
    "_099570_",
    "_099571_",
    "_099572_",
    "_099573_",
    "_100933_",
    "_101555_",
    "_101556_",
    "_101557_",
    "_101558_",
    "_101559_",
    "_101560_",
    "_101561_",
    "_101562_",
    "_101563_",
    "_101564_",
    "_101565_",
    "_101566_",
    "_101567_",
    "_101568_",
    "_101569_",
    "_101570_",
    "_101571_",
    "_101572_",
    "_101573_",
    "_101574_",
    "_101575_",
    "_101576_",
    "_101577_",
    "_101578_",
    "_101580_",
    "_101581_",
    "_102060_",
    "_102061_",
    "_102062_",
    "_102063_",
    "_102064_",
    "_102065_",
    "_102066_",
    "_102067_",
    "_102068_",
    "_102069_",
    "_102070_",
    "_102071_",
    "_102072_",
    "_102073_",
    "_102074_",
    "_102075_",
    "_102076_",
    "_102077_",
    "_102082_",
    "_102083_",
    "_102084_",
    "_102085_",
    "_102086_",
    "_102087_",
    "_102088_",
    "_102089_",
    "_102090_",
    "_102091_",
    "_102092_",
    "_102093_",
    "_102094_",
    "_102095_",
    "_102885_",
    "_102886_",
    "_102887_",
    "_102888_",
    "_102889_",
    "_102890_",
    "_102891_",
    "_102892_",
    "_102893_",
    "_102894_",
    "_102895_",
    "_102896_",
    "_102897_",
    "_102898_",
    "_102899_",
    "_102900_",
    "_102901_",
    "_102902_",
    "_102903_",
    "_102904_",
    "_102905_",
    "_102906_",
    "_104914_",
    "_105507_",
    "_105508_",
    "_105509_",
    "_105510_",
    "_105511_",
    "_105512_",
    "_105513_",
    "_105514_",
    "_105515_",
    "_105516_",
    "_105517_",
    "_105518_",
    "_105519_",
    "_105520_",
    "_105521_",
    "_105522_",
    "_105523_",
    "_105714_",
    "_105740_",
    "_107810_",
    "_107811_",
    "_107812_",
    "_108660_",
    "rebuffer1922",
    "rebuffer2553",
    "rebuffer2555",
    "rebuffer2556",
    "rebuffer2558",
    "rebuffer573",
    "rebuffer574",
    "rebuffer575",
    "rebuffer576",
    "rebuffer577",
    "rebuffer578",
    "rebuffer579",
    "rebuffer580",
    "rebuffer581",
    "rebuffer582",
    "rebuffer583",
    "rebuffer584",
    "rebuffer585",
    "rebuffer586",
    "rebuffer587",
    "rebuffer588",
    "rebuffer589",
    "rebuffer590",
]
