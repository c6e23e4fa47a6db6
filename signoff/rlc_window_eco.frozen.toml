# written by scripts/eco_frozen.py from rlc_window/results/asap7/rlc_window/base/6_final.odb and
# rlc_window/results/asap7/rlc_window/eco/5_1_eco_netlist.odb
[frozen]
start = "build/rlc_window/results/asap7/rlc_window/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the ECO removes the old cones of the changed registers (357 cells, removed registers among them), and adds flip-flops (19) that join the clock tree's leaf nets"
except = [
  "_60939_",
  "_60940_",
  "_60941_",
  "_60942_",
  "_60943_",
  "_60944_",
  "_60945_",
  "_60947_",
  "_60948_",
  "_60949_",
  "_60950_",
  "_60951_",
  "_60952_",
  "_60953_",
  "_60954_",
  "_60955_",
  "_60956_",
  "_60957_",
  "_60958_",
  "_60959_",
  "_60960_",
  "_60961_",
  "_60962_",
  "_60963_",
  "_60964_",
  "_60965_",
  "_60966_",
  "_60967_",
  "_60968_",
  "_60969_",
  "_60970_",
  "_60971_",
  "_60972_",
  "_60973_",
  "_60974_",
  "_60975_",
  "_60976_",
  "_60977_",
  "_60978_",
  "_60979_",
  "_60980_",
  "_60981_",
  "_60982_",
  "_60983_",
  "_60984_",
  "_60985_",
  "_60986_",
  "_60987_",
  "_60988_",
  "_60989_",
  "_60990_",
  "_60991_",
  "_60992_",
  "_60993_",
  "_60994_",
  "_60995_",
  "_60996_",
  "_60997_",
  "_60998_",
  "_61001_",
  "_61002_",
  "_61004_",
  "_61005_",
  "_61007_",
  "_61008_",
  "_61010_",
  "_61011_",
  "_61012_",
  "_61013_",
  "_61014_",
  "_61015_",
  "_61017_",
  "_61018_",
  "_61019_",
  "_61020_",
  "_61021_",
  "_61022_",
  "_61023_",
  "_61024_",
  "_61025_",
  "_61026_",
  "_61027_",
  "_61028_",
  "_61029_",
  "_61030_",
  "_61031_",
  "_61032_",
  "_61033_",
  "_61034_",
  "_61035_",
  "_61036_",
  "_61037_",
  "_61038_",
  "_61039_",
  "_61040_",
  "_61041_",
  "_61042_",
  "_61043_",
  "_61044_",
  "_61045_",
  "_61046_",
  "_61048_",
  "_61049_",
  "_61050_",
  "_61051_",
  "_61052_",
  "_61053_",
  "_61054_",
  "_61055_",
  "_61056_",
  "_61057_",
  "_61058_",
  "_61060_",
  "_61061_",
  "_64238_",
  "_64239_",
  "_64240_",
  "_64241_",
  "_64242_",
  "_64243_",
  "_64244_",
  "_64245_",
  "_64246_",
  "_64247_",
  "_64248_",
  "_64249_",
  "_64250_",
  "_64251_",
  "_64252_",
  "_64253_",
  "_64254_",
  "_64255_",
  "_64256_",
  "_64257_",
  "_64258_",
  "_64259_",
  "_64260_",
  "_64261_",
  "_64262_",
  "_64263_",
  "_64264_",
  "_64265_",
  "_64266_",
  "_64267_",
  "_64268_",
  "_64269_",
  "_64270_",
  "_65026_",
  "_65028_",
  "_65029_",
  "_65030_",
  "_65031_",
  "_65032_",
  "_65033_",
  "_65034_",
  "_65035_",
  "_65036_",
  "_65037_",
  "_65038_",
  "_65039_",
  "_65040_",
  "_65041_",
  "_65042_",
  "_65043_",
  "_65046_",
  "_65047_",
  "_65049_",
  "_65050_",
  "_65051_",
  "_65052_",
  "_65054_",
  "_65056_",
  "_65058_",
  "_65060_",
  "_65061_",
  "_65062_",
  "_65063_",
  "_65064_",
  "_65065_",
  "_65066_",
  "_65067_",
  "_65069_",
  "_65070_",
  "_65071_",
  "_65072_",
  "_65074_",
  "_65075_",
  "_65076_",
  "_65077_",
  "_65078_",
  "_65080_",
  "_65081_",
  "_65082_",
  "_65083_",
  "_65085_",
  "_65086_",
  "_65087_",
  "_65089_",
  "_65090_",
  "_65091_",
  "_65093_",
  "_65094_",
  "_65095_",
  "_65097_",
  "_65098_",
  "_65099_",
  "_65100_",
  "_65102_",
  "_65103_",
  "_65104_",
  "_65106_",
  "_65107_",
  "_65109_",
  "_65111_",
  "_65112_",
  "_65113_",
  "_65114_",
  "_65118_",
  "_65119_",
  "_65121_",
  "_65122_",
  "_65124_",
  "_65125_",
  "_65127_",
  "_65128_",
  "_65130_",
  "_65131_",
  "_65133_",
  "_65134_",
  "_65136_",
  "_65137_",
  "_65139_",
  "_65140_",
  "_65142_",
  "_65144_",
  "_65147_",
  "_65148_",
  "_65150_",
  "_65151_",
  "_65153_",
  "_65154_",
  "_65156_",
  "_65157_",
  "_65159_",
  "_65160_",
  "_65162_",
  "_65163_",
  "_65165_",
  "_65166_",
  "_65168_",
  "_65169_",
  "_68373_",
  "_68375_",
  "_68376_",
  "_68378_",
  "_68379_",
  "_68380_",
  "_68381_",
  "_68384_",
  "_68385_",
  "_68386_",
  "_68387_",
  "_68388_",
  "_68389_",
  "_68390_",
  "_68391_",
  "_68392_",
  "_68393_",
  "_68395_",
  "_68396_",
  "_68397_",
  "_68398_",
  "_68399_",
  "_68400_",
  "_68401_",
  "_68402_",
  "_68403_",
  "_68404_",
  "_68405_",
  "_68406_",
  "_68407_",
  "_68408_",
  "_68409_",
  "_68410_",
  "_68411_",
  "_68412_",
  "_68413_",
  "_68414_",
  "_68415_",
  "_68416_",
  "_68417_",
  "_68418_",
  "_68419_",
  "_68420_",
  "_68421_",
  "_68422_",
  "_68423_",
  "_68424_",
  "_68425_",
  "_68426_",
  "_68427_",
  "_68428_",
  "_68429_",
  "_68430_",
  "_68431_",
  "_68432_",
  "_68433_",
  "_68434_",
  "_68435_",
  "_68436_",
  "_68437_",
  "_68438_",
  "_68439_",
  "_68440_",
  "_68441_",
  "_68442_",
  "_68443_",
  "_68444_",
  "_68445_",
  "_68446_",
  "_79251_",
  "_79252_",
  "_79253_",
  "_79254_",
  "_79255_",
  "_79694_",
  "_79695_",
  "_79696_",
  "_79697_",
  "_79698_",
  "_79699_",
  "_79700_",
  "_79701_",
  "_79702_",
  "_79703_",
  "_79716_",
  "place7036",
  "u_update.ack_stop$_SDFF_PN0_",
  "u_update.d1_poll_diff[0]$_DFFE_PP_",
  "u_update.d1_poll_diff[10]$_DFFE_PP_",
  "u_update.d1_poll_diff[11]$_DFFE_PP_",
  "u_update.d1_poll_diff[12]$_DFFE_PP_",
  "u_update.d1_poll_diff[13]$_DFFE_PP_",
  "u_update.d1_poll_diff[14]$_DFFE_PP_",
  "u_update.d1_poll_diff[15]$_DFFE_PP_",
  "u_update.d1_poll_diff[16]$_DFFE_PP_",
  "u_update.d1_poll_diff[17]$_DFFE_PP_",
  "u_update.d1_poll_diff[1]$_DFFE_PP_",
  "u_update.d1_poll_diff[2]$_DFFE_PP_",
  "u_update.d1_poll_diff[3]$_DFFE_PP_",
  "u_update.d1_poll_diff[4]$_DFFE_PP_",
  "u_update.d1_poll_diff[5]$_DFFE_PP_",
  "u_update.d1_poll_diff[6]$_DFFE_PP_",
  "u_update.d1_poll_diff[7]$_DFFE_PP_",
  "u_update.d1_poll_diff[8]$_DFFE_PP_",
  "u_update.d1_poll_diff[9]$_DFFE_PP_",
  "u_update.poll_taken_q$_SDFF_PN0_",
  "u_poll.poll_newer$_SDFFE_PN0P_",
  "u_update.ack_sn[0]$_SDFFE_PN0P_",
  "u_update.ack_sn[10]$_SDFFE_PN0P_",
  "u_update.ack_sn[11]$_SDFFE_PN0P_",
  "u_update.ack_sn[12]$_SDFFE_PN0P_",
  "u_update.ack_sn[13]$_SDFFE_PN0P_",
  "u_update.ack_sn[14]$_SDFFE_PN0P_",
  "u_update.ack_sn[15]$_SDFFE_PN0P_",
  "u_update.ack_sn[16]$_SDFFE_PN0P_",
  "u_update.ack_sn[17]$_SDFFE_PN0P_",
  "u_update.ack_sn[1]$_SDFFE_PN0P_",
  "u_update.ack_sn[2]$_SDFFE_PN0P_",
  "u_update.ack_sn[3]$_SDFFE_PN0P_",
  "u_update.ack_sn[4]$_SDFFE_PN0P_",
  "u_update.ack_sn[5]$_SDFFE_PN0P_",
  "u_update.ack_sn[6]$_SDFFE_PN0P_",
  "u_update.ack_sn[7]$_SDFFE_PN0P_",
  "u_update.ack_sn[8]$_SDFFE_PN0P_",
  "u_update.ack_sn[9]$_SDFFE_PN0P_",
]
