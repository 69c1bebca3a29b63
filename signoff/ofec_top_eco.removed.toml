# written by flow/eco/removed.py from the ECO stage's list of removed cells; make eco-frozen-list
# writes it again
[frozen]
reason = "the cells of the counters' old next-state cones, which the ECO removes; their new cones are added"
except = [
    "_14944_", "_14945_", "_14946_", "_14947_", "_14948_", "_14949_", "_14950_", "_14951_",
    "_20886_", "_20887_", "_20888_", "_20889_", "_20890_", "_20891_", "_20892_", "_20893_",
    "_20894_", "_20895_", "_20896_", "_20897_", "_20898_", "_20899_", "_20900_", "_20901_",
    "_20902_", "_20903_", "_20904_", "_20905_", "_20906_", "_20907_", "_20908_", "_20909_",
    "_20910_", "_20911_", "_20912_", "_20913_", "_20914_", "_20915_", "_20916_", "_20917_",
    "_20918_", "_20919_", "_20920_", "_20921_", "_20922_", "_20923_", "_20924_", "_20925_",
    "_20926_", "_20927_", "_20928_", "_20929_", "_20930_", "_20931_", "_20932_", "_20933_",
    "_20934_", "_20935_", "_20936_", "_20937_", "_20938_", "_20939_", "_20940_", "_20941_",
    "_20942_", "_20943_", "_20944_", "_20945_", "_20946_", "_20947_", "_20948_", "_20949_",
    "_20950_", "_20951_", "_20952_", "_20953_", "_20954_", "_20955_", "_20956_", "_20957_",
    "_20958_", "_20959_", "_20960_", "_20961_", "_20962_", "_20963_", "_20964_", "_20965_",
    "_20966_", "_20967_", "_20968_", "_20969_", "_20970_", "_20971_", "_20972_", "_20973_",
    "_20974_", "_20975_", "_20976_", "_20977_", "_20978_", "_20979_", "_20980_", "_20981_",
    "_20982_", "_20983_", "_20984_", "_20985_", "_20986_", "_20988_", "_20989_", "_20990_",
    "_20991_", "_20992_", "_20993_", "_20994_", "_20995_", "_20996_", "_20997_", "_20998_",
    "_20999_", "_21000_", "_21001_", "_21002_", "_21003_", "_21004_", "_21005_", "_21006_",
    "_21007_", "_21008_", "_21009_", "_21010_", "_21011_", "_21012_", "_21013_", "_21014_",
    "_21015_", "_21016_", "_21017_", "_21018_", "_21019_", "_21020_", "_21021_", "_21022_",
    "_21023_", "_21024_", "_21025_", "_21026_", "_21027_", "_21028_", "_21029_", "_21030_",
    "_21031_", "_21032_", "_21033_", "_21034_", "_21035_", "_21036_", "_21037_", "_21038_",
    "_21039_", "_21040_", "_21041_", "_21042_", "_21043_", "_21044_", "_21045_", "_21046_",
    "_21047_", "_21048_", "_21049_", "_21050_", "_21051_", "_21052_", "_21053_", "_21054_",
    "_21055_", "_21056_", "_21057_", "_21058_", "_21059_", "_21060_", "_21061_", "_21062_",
    "_21063_", "_21064_", "_21065_", "_21066_", "_21067_", "_21068_", "_21069_", "_21070_",
    "_21071_", "_21072_", "_21073_", "_21074_", "_21075_", "_21076_", "_21077_", "_21078_",
    "_21079_", "_21080_", "_21081_", "_21082_", "_21083_", "_21084_", "_21085_", "_21086_",
    "_21087_", "_21088_", "_21089_", "_21090_", "_21091_", "_21092_", "_21093_", "_21094_",
    "_21095_", "_21096_", "_21097_", "_21098_", "_21099_", "_21100_", "_21101_", "_21102_",
    "_21103_", "_21104_", "_21105_", "_21106_", "_21107_", "_21108_", "_21109_", "_21110_",
    "_21111_", "_21112_", "_21113_", "_21114_", "_21115_", "_21116_", "_21117_", "_21118_",
    "_21119_", "_21120_", "_21121_", "_21122_", "_21123_", "_21124_", "_21125_", "_21126_",
    "_21127_", "_21128_", "_21129_", "_21130_", "_21131_", "_21132_", "_21133_", "_21134_",
    "_21135_", "_21136_", "_21137_", "_21138_", "_21139_", "_21140_", "_21141_", "_21142_",
    "_21143_", "_21144_", "_21145_", "_21146_", "_21147_", "_21148_", "_21149_", "_21150_",
    "_21151_", "_21152_", "_21153_", "_21154_", "_21155_", "_21156_", "_21157_", "_21158_",
    "_21159_", "_21160_", "_21161_", "_21162_", "_21163_", "_21164_", "_21165_", "_21166_",
    "_21167_", "_21168_", "_21169_", "_21170_", "_21171_", "_21172_", "_21173_", "_21174_",
    "_21175_", "_21176_", "_21177_", "_21178_", "_21179_", "_21180_", "_21181_", "_21182_",
    "_21183_", "_21184_", "_21185_", "_21186_", "_21187_", "_21188_", "_21189_", "_21190_",
    "_21191_", "_21192_", "_21193_", "_21194_", "_21195_", "_21196_", "_21197_", "_21198_",
    "_21199_", "_21200_", "_21201_", "_21202_", "_21203_", "_21204_", "_21205_", "_21206_",
    "_21207_", "_21208_", "_21209_", "_21210_", "_21211_", "_21212_", "_21213_", "_21214_",
    "_21215_", "_21216_", "_21217_", "_21218_", "_21219_", "_21220_", "_21221_", "_21222_",
    "_21223_", "_21224_", "_21225_", "_21226_", "_21227_", "_21228_", "_21229_", "_21230_",
    "_21231_", "_21232_", "_21233_", "_21234_", "_21235_", "_21236_", "_21237_", "_21238_",
    "_21239_", "_21240_", "_21241_", "_21242_", "_21243_", "_21244_", "_21245_", "_21246_",
    "_21247_", "_21248_", "_21249_", "_21250_", "_21251_", "_21252_", "_21253_", "_21254_",
    "_21255_", "_21256_", "_21257_", "_21258_", "_21259_", "_21260_", "_21261_", "_21262_",
    "_21263_", "_21264_", "_21265_", "_21266_", "_21267_", "_21268_", "_21269_", "_21270_",
    "_21271_", "_21272_", "_21273_", "_21274_", "_21275_", "_21276_", "_21277_", "_21278_",
    "_21279_", "_21280_", "_21281_", "_21282_", "_21283_", "_21284_", "_21285_", "_21286_",
    "_21287_", "_21288_", "_21289_", "_21290_", "_21291_", "_21292_", "_21293_", "_21294_",
    "_22369_", "_22370_", "_22371_", "_22372_", "_22373_", "_22375_", "_22376_", "_22377_",
    "_22378_", "_22379_", "_22381_", "_22382_", "_22383_", "_22384_", "_22385_", "_22387_",
    "_22388_", "_22389_", "_22390_", "_22391_", "rebuffer10544", "rebuffer11123", "rebuffer11129", "rebuffer11153",
    "rebuffer12449", "rebuffer7381", "rebuffer7383", "rebuffer8755", "rebuffer8756",
]
