# Written by make eco-frozen from the ECO stage's lists of removed cells and
# added registers. The build compares it with the committed copy.
[frozen]
start = "build/layout/rast_tile/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "The ECO replaces the fan-in cones of the registers that the change alters. The released cells that only the old cones used are removed, and the new registers are scan flops on existing leaf nets of the clock tree. Every other released cell keeps its place, and the tree keeps its cells."
# 597 cells of the old cones, which nothing else read, and
# 4 new registers, which are new sinks of the clock tree.
except = [
  "_34857_",
  "_34858_",
  "_34859_",
  "_34860_",
  "_34861_",
  "_34862_",
  "_34863_",
  "_34864_",
  "_34865_",
  "_34866_",
  "_34869_",
  "_34870_",
  "_34871_",
  "_34872_",
  "_34873_",
  "_34874_",
  "_34876_",
  "_34877_",
  "_34878_",
  "_34879_",
  "_34880_",
  "_34881_",
  "_34882_",
  "_34883_",
  "_34884_",
  "_34885_",
  "_34886_",
  "_34887_",
  "_34888_",
  "_34889_",
  "_34890_",
  "_34891_",
  "_34892_",
  "_34893_",
  "_34894_",
  "_34899_",
  "_34900_",
  "_34901_",
  "_34902_",
  "_34904_",
  "_34905_",
  "_34906_",
  "_34907_",
  "_34909_",
  "_34910_",
  "_34911_",
  "_34912_",
  "_34913_",
  "_34915_",
  "_34916_",
  "_34917_",
  "_34918_",
  "_34919_",
  "_34920_",
  "_34921_",
  "_34922_",
  "_34923_",
  "_34924_",
  "_34927_",
  "_34928_",
  "_34929_",
  "_34930_",
  "_34931_",
  "_34932_",
  "_34933_",
  "_34934_",
  "_34935_",
  "_34936_",
  "_34937_",
  "_34938_",
  "_34939_",
  "_34940_",
  "_34941_",
  "_34942_",
  "_34943_",
  "_34944_",
  "_34945_",
  "_34946_",
  "_34947_",
  "_34948_",
  "_34949_",
  "_34950_",
  "_34952_",
  "_34953_",
  "_34954_",
  "_34955_",
  "_34957_",
  "_34958_",
  "_34959_",
  "_34960_",
  "_34962_",
  "_34963_",
  "_34964_",
  "_34965_",
  "_34967_",
  "_34968_",
  "_34969_",
  "_34970_",
  "_34971_",
  "_34972_",
  "_34973_",
  "_34974_",
  "_34975_",
  "_34976_",
  "_34977_",
  "_34978_",
  "_34979_",
  "_34980_",
  "_34981_",
  "_34982_",
  "_34985_",
  "_34986_",
  "_34987_",
  "_34988_",
  "_34989_",
  "_34990_",
  "_34991_",
  "_34992_",
  "_34993_",
  "_34994_",
  "_34995_",
  "_34996_",
  "_34997_",
  "_34998_",
  "_34999_",
  "_35000_",
  "_35001_",
  "_35002_",
  "_35004_",
  "_35005_",
  "_35006_",
  "_35007_",
  "_35009_",
  "_35010_",
  "_35011_",
  "_35013_",
  "_35014_",
  "_35015_",
  "_35016_",
  "_35018_",
  "_35019_",
  "_35020_",
  "_35021_",
  "_35022_",
  "_35023_",
  "_35024_",
  "_35025_",
  "_35026_",
  "_35027_",
  "_35030_",
  "_35031_",
  "_35032_",
  "_35033_",
  "_35034_",
  "_35035_",
  "_35036_",
  "_35037_",
  "_35038_",
  "_35040_",
  "_35041_",
  "_35042_",
  "_35043_",
  "_35044_",
  "_35045_",
  "_35046_",
  "_35047_",
  "_35048_",
  "_35049_",
  "_35050_",
  "_35051_",
  "_35052_",
  "_35053_",
  "_35054_",
  "_35055_",
  "_35056_",
  "_35057_",
  "_35059_",
  "_35060_",
  "_35061_",
  "_35062_",
  "_35063_",
  "_35065_",
  "_35066_",
  "_35067_",
  "_35069_",
  "_35070_",
  "_35071_",
  "_35072_",
  "_35074_",
  "_35075_",
  "_35076_",
  "_35078_",
  "_35080_",
  "_35081_",
  "_35082_",
  "_35083_",
  "_35084_",
  "_35085_",
  "_35086_",
  "_35087_",
  "_35088_",
  "_35089_",
  "_35090_",
  "_35093_",
  "_35094_",
  "_35095_",
  "_35096_",
  "_35097_",
  "_35098_",
  "_35099_",
  "_35100_",
  "_35101_",
  "_35102_",
  "_35103_",
  "_35104_",
  "_35105_",
  "_35106_",
  "_35107_",
  "_35108_",
  "_35109_",
  "_35110_",
  "_35112_",
  "_35113_",
  "_35114_",
  "_35115_",
  "_35117_",
  "_35118_",
  "_35119_",
  "_35121_",
  "_35122_",
  "_35123_",
  "_35124_",
  "_35126_",
  "_35127_",
  "_35128_",
  "_35129_",
  "_35130_",
  "_35131_",
  "_35132_",
  "_35133_",
  "_35134_",
  "_35135_",
  "_35138_",
  "_35139_",
  "_35140_",
  "_35141_",
  "_35142_",
  "_35143_",
  "_35144_",
  "_35145_",
  "_35146_",
  "_35148_",
  "_35149_",
  "_35150_",
  "_35151_",
  "_35152_",
  "_35153_",
  "_35154_",
  "_35155_",
  "_35156_",
  "_35157_",
  "_35158_",
  "_35159_",
  "_35160_",
  "_35161_",
  "_35162_",
  "_35163_",
  "_35165_",
  "_35166_",
  "_35167_",
  "_35168_",
  "_35170_",
  "_35171_",
  "_35172_",
  "_35173_",
  "_35174_",
  "_35175_",
  "_35176_",
  "_35177_",
  "_35178_",
  "_35179_",
  "_35180_",
  "_35181_",
  "_35182_",
  "_35183_",
  "_35184_",
  "_35185_",
  "_35186_",
  "_35187_",
  "_35188_",
  "_35189_",
  "_35192_",
  "_35193_",
  "_35194_",
  "_35195_",
  "_35196_",
  "_35197_",
  "_35198_",
  "_35199_",
  "_35201_",
  "_35202_",
  "_35203_",
  "_35204_",
  "_35205_",
  "_35206_",
  "_35207_",
  "_35208_",
  "_35209_",
  "_35210_",
  "_35211_",
  "_35212_",
  "_35213_",
  "_35214_",
  "_35215_",
  "_35216_",
  "_35218_",
  "_35219_",
  "_35220_",
  "_35221_",
  "_35222_",
  "_35223_",
  "_35224_",
  "_35225_",
  "_35227_",
  "_35228_",
  "_35229_",
  "_35230_",
  "_35231_",
  "_35232_",
  "_35233_",
  "_35234_",
  "_35235_",
  "_35236_",
  "_35237_",
  "_35238_",
  "_35239_",
  "_35240_",
  "_35241_",
  "_35244_",
  "_35245_",
  "_35246_",
  "_35247_",
  "_35248_",
  "_35249_",
  "_35250_",
  "_35251_",
  "_35252_",
  "_35253_",
  "_35254_",
  "_35255_",
  "_35256_",
  "_35257_",
  "_35258_",
  "_35259_",
  "_35260_",
  "_35261_",
  "_35262_",
  "_35263_",
  "_35264_",
  "_35265_",
  "_35266_",
  "_35267_",
  "_35268_",
  "_35270_",
  "_35271_",
  "_35272_",
  "_35274_",
  "_35275_",
  "_35276_",
  "_35278_",
  "_35279_",
  "_35280_",
  "_35281_",
  "_35283_",
  "_35284_",
  "_35418_",
  "_35419_",
  "_35420_",
  "_35421_",
  "_35422_",
  "_35423_",
  "_35424_",
  "_35425_",
  "_35426_",
  "_35427_",
  "_35428_",
  "_35429_",
  "_35430_",
  "_35431_",
  "_35432_",
  "_35433_",
  "_35434_",
  "_35435_",
  "_35436_",
  "_35437_",
  "_35438_",
  "_35439_",
  "_35440_",
  "_35441_",
  "_35442_",
  "_35443_",
  "_35444_",
  "_35445_",
  "_35446_",
  "_35447_",
  "_35448_",
  "_35449_",
  "_35450_",
  "_35451_",
  "_35452_",
  "_35453_",
  "_35454_",
  "_35455_",
  "_35456_",
  "_35457_",
  "_35458_",
  "_35459_",
  "_35460_",
  "_35461_",
  "_35462_",
  "_35463_",
  "_35464_",
  "_35465_",
  "_35466_",
  "_35467_",
  "_35468_",
  "_35470_",
  "_35471_",
  "_35472_",
  "_35473_",
  "_35474_",
  "_35475_",
  "_35479_",
  "_35480_",
  "_35481_",
  "_35482_",
  "_35483_",
  "_35484_",
  "_35485_",
  "_35486_",
  "_35487_",
  "_35488_",
  "_35489_",
  "_35490_",
  "_35491_",
  "_35492_",
  "_35493_",
  "_35494_",
  "_35495_",
  "_35496_",
  "_35497_",
  "_35498_",
  "_35499_",
  "_35500_",
  "_35501_",
  "_35502_",
  "_35503_",
  "_35504_",
  "_35505_",
  "_35506_",
  "_35507_",
  "_35508_",
  "_35509_",
  "_35510_",
  "_35511_",
  "_35512_",
  "_35513_",
  "_35514_",
  "_35515_",
  "_35516_",
  "_35517_",
  "_35518_",
  "_35519_",
  "_35520_",
  "_35522_",
  "_35523_",
  "_35524_",
  "_35525_",
  "_35526_",
  "_35529_",
  "_35530_",
  "_35531_",
  "_35532_",
  "_35533_",
  "_35534_",
  "_35535_",
  "_35536_",
  "_35537_",
  "_35538_",
  "_35539_",
  "_35540_",
  "_35541_",
  "_35542_",
  "_35543_",
  "_35544_",
  "_35545_",
  "_35546_",
  "_35547_",
  "_35548_",
  "_35549_",
  "_35550_",
  "_35551_",
  "_35552_",
  "_35553_",
  "_35554_",
  "_35555_",
  "_35556_",
  "_35557_",
  "_35558_",
  "_35559_",
  "_35560_",
  "_35561_",
  "_35562_",
  "_35563_",
  "_35564_",
  "_35565_",
  "_35566_",
  "_35567_",
  "_35568_",
  "_35569_",
  "_35570_",
  "_35572_",
  "_35573_",
  "_35574_",
  "_35575_",
  "_35576_",
  "_35579_",
  "_35581_",
  "_35582_",
  "_35583_",
  "_35584_",
  "_35585_",
  "_35587_",
  "_35588_",
  "_35589_",
  "_35590_",
  "_35591_",
  "_35592_",
  "_35593_",
  "_35594_",
  "_35595_",
  "_35596_",
  "_35597_",
  "_35598_",
  "_35599_",
  "_35600_",
  "_35601_",
  "_35602_",
  "_35603_",
  "_35604_",
  "_35605_",
  "_35606_",
  "_35607_",
  "_35608_",
  "_35609_",
  "_35610_",
  "_35611_",
  "_35612_",
  "_35613_",
  "_35614_",
  "_35615_",
  "_35616_",
  "_35617_",
  "_35618_",
  "_35619_",
  "_35620_",
  "_35621_",
  "_35623_",
  "_35624_",
  "_35625_",
  "_35626_",
  "_35627_",
  "rebuffer461",
  "rebuffer462",
  "rebuffer463",
  "rebuffer464",
  "rebuffer465",
  "rebuffer471",
  "rebuffer504",
  "rebuffer505",
  "rebuffer506",
  "rebuffer507",
  "rebuffer508",
  "rebuffer509",
  "rebuffer510",
  "rebuffer511",
  "rebuffer512",
  "rebuffer513",
  "rebuffer556",
  "rebuffer557",
  "rebuffer558",
  "rebuffer559",
  "rebuffer560",
  "rebuffer576",
  "rebuffer577",
  "rebuffer578",
  "rebuffer598",
  "u_ctrl.band_tone$_SDFFE_PP0P_",
  "u_ctrl.tone$_SDFFE_PP0P_",
  "u_ctrl.tone_held$_SDFFE_PP0P_",
  "u_drain.reverse$_SDFFE_PP0P_",
]
