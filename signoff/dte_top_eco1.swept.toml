# Written by scripts/eco_frozen.py from the gates that the ECO swept (make eco1-frozen); do not edit
[frozen]
except = [
  "_26658_",
  "_26802_",
  "_26803_",
  "_26807_",
  "_26809_",
  "_26812_",
  "_26813_",
  "_26815_",
  "_26822_",
  "_26829_",
  "_26832_",
  "_26833_",
  "_26834_",
  "_26835_",
  "_26836_",
  "_26838_",
  "_26841_",
  "_26842_",
  "_26843_",
  "_26845_",
  "_26846_",
  "_26847_",
  "_26848_",
  "_26849_",
  "_26850_",
  "_26851_",
  "_26852_",
  "_26853_",
  "_26856_",
  "_26857_",
  "_26858_",
  "_26859_",
  "_26860_",
  "_26861_",
  "_26862_",
  "_26863_",
  "_26864_",
  "_26865_",
  "_26866_",
  "_26867_",
  "_26898_",
  "_26899_",
  "_26900_",
  "_26901_",
  "_26902_",
  "_26903_",
  "_26904_",
  "_26905_",
  "_26995_",
  "_26996_",
  "_27001_",
  "_27007_",
  "_27008_",
  "_27009_",
  "_27010_",
  "_27011_",
  "_27012_",
  "_27013_",
  "_27014_",
  "_27015_",
  "_27016_",
  "_27017_",
  "_27018_",
  "_27019_",
  "_27020_",
  "_27050_",
  "_27051_",
  "_27052_",
  "_27053_",
  "_27054_",
  "_27055_",
  "_27056_",
  "_27057_",
  "_27058_",
  "_27059_",
  "_27060_",
  "_27061_",
  "_27062_",
  "_27063_",
  "_27064_",
  "_27065_",
  "_27066_",
  "_27097_",
  "_27098_",
  "_27099_",
  "_27100_",
  "_27101_",
  "_27102_",
  "_27103_",
  "_27104_",
  "_27105_",
  "_27106_",
  "_27107_",
  "_27108_",
  "_27109_",
  "_27110_",
  "_27111_",
  "_27112_",
  "_27113_",
  "_27114_",
  "_27115_",
  "_27116_",
  "_27117_",
  "_27118_",
  "_27119_",
  "_27120_",
  "_27121_",
  "_27122_",
  "_27123_",
  "_27124_",
  "_27125_",
  "_27126_",
  "_27127_",
  "_27128_",
  "_27129_",
  "_27130_",
  "_27160_",
  "_27161_",
  "_27162_",
  "_27163_",
  "_27164_",
  "_27165_",
  "_27166_",
  "_27196_",
  "_27197_",
  "_27198_",
  "_27199_",
  "_27200_",
  "_27201_",
  "_27202_",
  "_27203_",
  "_27204_",
  "_27205_",
  "_27206_",
  "_27207_",
  "_27208_",
  "_27209_",
  "_27210_",
  "_27211_",
  "_27212_",
  "_27213_",
  "_27214_",
  "_27215_",
  "_27216_",
  "_27217_",
  "_27218_",
  "_27219_",
  "_27220_",
  "_27221_",
  "_27222_",
  "_27223_",
  "_27224_",
  "_27225_",
  "_27226_",
  "_27227_",
  "_27228_",
  "_27258_",
  "_27259_",
  "_27260_",
  "_27261_",
  "_27262_",
  "_27263_",
  "_27264_",
  "_27265_",
  "_27266_",
  "_27267_",
  "_27268_",
  "_27269_",
  "_27270_",
  "_27271_",
  "_27272_",
  "_27273_",
  "_27274_",
  "_27275_",
  "_27306_",
  "_27307_",
  "_27308_",
  "_27309_",
  "_27310_",
  "_27311_",
  "_27312_",
  "_27313_",
  "_27314_",
  "_27315_",
  "_27316_",
  "_27317_",
  "_27320_",
  "_27321_",
  "_27322_",
  "_27323_",
  "_27324_",
  "_27325_",
  "_27326_",
  "_27327_",
  "_27328_",
  "_27329_",
  "_27330_",
  "_27331_",
  "_27332_",
  "_27333_",
  "_27334_",
  "_27335_",
  "_27336_",
  "_27337_",
  "_27338_",
  "_27339_",
  "_27340_",
  "_27341_",
  "_27342_",
  "_27343_",
  "_27344_",
  "_27345_",
  "_27347_",
  "_27348_",
  "_27349_",
  "_27350_",
  "_27351_",
  "_27352_",
  "_28624_",
  "_28625_",
  "_28627_",
  "_28628_",
  "_29065_",
  "_29066_",
  "_29067_",
  "_29069_",
  "_29070_",
  "_29071_",
  "_29073_",
  "_29077_",
  "_29079_",
  "_29081_",
  "_29082_",
  "_29083_",
  "_29084_",
  "_29091_",
  "_29092_",
  "_29093_",
  "_29094_",
  "_29095_",
  "_29096_",
  "_29097_",
  "_29098_",
  "_29099_",
  "_29100_",
  "_29101_",
  "_29102_",
  "_29103_",
  "_29104_",
  "_29105_",
  "_29106_",
  "_29107_",
  "_29108_",
  "_29109_",
  "_29110_",
  "_29111_",
  "_29112_",
  "_29113_",
  "_29114_",
  "_29115_",
  "_29116_",
  "_29117_",
  "_29118_",
  "_29119_",
  "_29120_",
  "_29121_",
  "_29122_",
  "_29123_",
  "_29124_",
  "_29125_",
  "_29126_",
  "_29127_",
  "_29128_",
  "_29129_",
  "_29130_",
  "_29134_",
  "_29135_",
  "_29136_",
  "_29137_",
  "_29138_",
  "_29139_",
  "_29140_",
  "_29141_",
  "_29142_",
  "_29143_",
  "_29144_",
  "_29145_",
  "_29146_",
  "_29147_",
  "_29151_",
  "_29152_",
  "_29153_",
  "_29154_",
  "_29155_",
  "_29156_",
  "_29157_",
  "_29158_",
  "_29159_",
  "_29160_",
  "_29161_",
  "_29167_",
  "_29168_",
  "_29169_",
  "_29170_",
  "_29171_",
  "_29172_",
  "_29173_",
  "_29174_",
  "_29175_",
  "_29176_",
  "_29177_",
  "_29178_",
  "_29182_",
  "_29183_",
  "_29184_",
  "_29185_",
  "_29191_",
  "_29192_",
  "_29193_",
  "_29194_",
  "_29195_",
  "_29196_",
  "_29197_",
  "_29198_",
  "_29199_",
  "_29200_",
  "_29201_",
  "_29202_",
  "_29203_",
  "_29204_",
  "_29205_",
  "_29206_",
  "_29207_",
  "_29208_",
  "_29209_",
  "_29210_",
  "_29211_",
  "_29212_",
  "_29216_",
  "_29217_",
  "_29218_",
  "_29223_",
  "_29227_",
  "_29230_",
  "_29234_",
  "_29235_",
  "_29236_",
  "_29237_",
  "_29238_",
  "_29239_",
  "_29240_",
  "_29241_",
  "_29242_",
  "_29243_",
  "_29244_",
  "_29245_",
  "_29246_",
  "_29247_",
  "_29248_",
  "_29249_",
  "_29250_",
  "_29251_",
  "_29252_",
  "_29255_",
  "_29258_",
  "_29259_",
  "_29260_",
  "_29261_",
  "_29262_",
  "_29263_",
  "_29264_",
  "_29265_",
  "_29266_",
  "_29267_",
  "_29268_",
  "_29269_",
  "_29270_",
  "_29271_",
  "_29272_",
  "_29273_",
  "_29274_",
  "_29275_",
  "_29276_",
  "_29277_",
  "_29278_",
  "_29279_",
  "_29280_",
  "_29281_",
  "_29282_",
  "_29283_",
  "_29284_",
  "_29285_",
  "_29286_",
  "_29287_",
  "_29288_",
  "_29292_",
  "_29295_",
  "_29302_",
  "_29304_",
  "_29305_",
  "_29306_",
  "_29307_",
  "_29308_",
  "_29309_",
  "_29310_",
  "_29311_",
  "_29312_",
  "_29313_",
  "_29317_",
  "_29318_",
  "_29323_",
  "_29325_",
  "_29332_",
  "_29334_",
  "_29335_",
  "_29337_",
  "_29338_",
  "_29343_",
  "_29344_",
  "_29345_",
  "_29349_",
  "_29352_",
  "_29355_",
  "_29364_",
  "_29365_",
  "_29367_",
  "_29372_",
  "_29373_",
  "_29378_",
  "_29379_",
  "_29380_",
  "_29381_",
  "_29383_",
  "_29387_",
  "_29388_",
  "_29389_",
  "_29390_",
  "_29391_",
  "_29392_",
  "_29393_",
  "_29396_",
  "_29397_",
  "_29398_",
  "_29401_",
  "_29402_",
  "_29403_",
  "_29406_",
  "_29407_",
  "_29412_",
  "_29413_",
  "_29418_",
  "_29419_",
  "_29425_",
  "_29426_",
  "_29429_",
  "_29430_",
  "_29432_",
  "_29436_",
  "_29437_",
  "_29438_",
  "_29439_",
  "_29440_",
  "_29441_",
  "_29443_",
  "_29444_",
  "_29449_",
  "_29450_",
  "_29451_",
  "_29452_",
  "_29453_",
  "_29454_",
  "_29455_",
  "_29456_",
  "_29457_",
  "_29458_",
  "_29488_",
  "_29489_",
  "_29490_",
  "_29491_",
  "_29492_",
  "_29493_",
  "_29494_",
  "_29495_",
  "_29496_",
  "_29497_",
  "_29498_",
  "_29499_",
  "_29500_",
  "_29505_",
  "_29506_",
  "_29511_",
  "_29512_",
  "_29517_",
  "_29518_",
  "_29523_",
  "_29524_",
  "_29528_",
  "_29529_",
  "_29530_",
  "_29531_",
  "_29533_",
  "_29534_",
  "_29538_",
  "_29539_",
  "_29540_",
  "_29541_",
  "_29542_",
  "_29543_",
  "_29546_",
  "_29547_",
  "_29548_",
  "_29550_",
  "_29551_",
  "_29552_",
  "_29556_",
  "_29557_",
  "_29558_",
  "_29559_",
  "_29564_",
  "_29565_",
  "_29569_",
  "_29571_",
  "_29590_",
  "_29591_",
  "_29652_",
  "_29653_",
  "_29656_",
  "_29659_",
  "_29662_",
  "_29665_",
  "_29666_",
  "_29668_",
  "_29669_",
  "_29670_",
  "_29674_",
  "_29675_",
  "_29680_",
  "_29681_",
  "_29686_",
  "_29687_",
  "_29688_",
  "_29693_",
  "_29694_",
  "_29699_",
  "_29700_",
  "_29705_",
  "_29706_",
  "_29711_",
  "_29712_",
  "_29713_",
  "_29714_",
  "_29718_",
  "_29719_",
  "_29723_",
  "_29724_",
  "_29729_",
  "_29730_",
  "_29735_",
  "_29736_",
  "_29738_",
  "_29739_",
  "_29743_",
  "_29744_",
  "_29749_",
  "_29750_",
  "_29751_",
  "_29752_",
  "_29753_",
  "_29754_",
  "_29756_",
  "_29757_",
  "_29758_",
  "_29759_",
  "_29760_",
  "_29761_",
  "_29762_",
  "_29763_",
  "_29764_",
  "_29765_",
  "_29766_",
  "_29767_",
  "_29768_",
  "_29769_",
  "_29770_",
  "_29771_",
  "_29772_",
  "_29773_",
  "_29774_",
  "_29775_",
  "_29776_",
  "_29777_",
  "_29778_",
  "_29782_",
  "_29783_",
  "_29784_",
  "_29785_",
  "_29786_",
  "_29789_",
  "_29791_",
  "_29794_",
  "_29796_",
  "_29799_",
  "_29800_",
  "_29801_",
  "_29802_",
  "_29944_",
  "_29945_",
  "_29987_",
  "_29988_",
  "_29989_",
  "_29991_",
  "_29992_",
  "_29994_",
  "_29995_",
  "_29997_",
  "_29998_",
  "_30000_",
  "_30002_",
  "_30003_",
  "_30005_",
  "_30007_",
  "_30008_",
  "_30009_",
  "_30011_",
  "_30013_",
  "_30014_",
  "_30016_",
  "_30067_",
  "_30068_",
  "_30069_",
  "_30071_",
  "_30072_",
  "_30074_",
  "_30075_",
  "_30076_",
  "_30078_",
  "_30080_",
  "_30081_",
  "_30082_",
  "_30083_",
  "_30084_",
  "_31586_",
  "_31587_",
  "_31588_",
  "_31589_",
  "_31590_",
  "_31591_",
  "_31592_",
  "_31594_",
  "_31595_",
  "_31596_",
  "_31597_",
  "_31611_",
  "_31612_",
  "_31613_",
  "_31614_",
  "_31615_",
  "_31623_",
  "_31624_",
  "_31625_",
  "_31626_",
  "_31627_",
  "_31628_",
  "_31629_",
  "_31630_",
  "_31631_",
  "_31632_",
  "_31634_",
  "_31635_",
  "_31636_",
  "_31637_",
  "_31638_",
  "_31639_",
  "_31640_",
  "_31641_",
  "_31642_",
  "_31643_",
  "_31644_",
  "_31645_",
  "_31646_",
  "_31649_",
  "_31651_",
  "_31652_",
  "_39750_",
  "hold21603",
  "hold21604",
  "hold21659",
  "hold21660",
  "hold21661",
  "hold21662",
  "hold21663",
  "hold21664",
  "hold21733",
  "hold21737",
  "hold21768",
  "hold21777",
  "hold21798",
  "hold21806",
  "hold21827",
  "hold21976",
  "hold22505",
  "hold22541",
  "hold22555",
  "hold22583",
  "hold22604",
  "hold22618",
  "hold22627",
  "hold22650",
  "hold22657",
  "hold22827",
  "hold22965",
  "hold22997",
  "hold23031",
  "hold23053",
  "hold23081",
  "hold23089",
  "hold23120",
  "hold23145",
  "hold23146",
  "hold23154",
  "hold23162",
  "hold23163",
  "hold23164",
  "hold23349",
  "load_slew11528",
  "load_slew11529",
  "load_slew11530",
  "load_slew11531",
  "load_slew11532",
  "load_slew11534",
  "load_slew11535",
  "load_slew11536",
  "load_slew11567",
  "load_slew11730",
  "load_slew11746",
  "load_slew11749",
  "load_slew11751",
  "load_slew11752",
  "load_slew11753",
  "load_slew11754",
  "load_slew11755",
  "load_slew11821",
  "load_slew11823",
  "load_slew11824",
  "max_length11747",
  "max_length11822",
  "rebuffer10430",
  "rebuffer1165",
  "rebuffer1166",
  "rebuffer12650",
  "rebuffer12651",
  "rebuffer12652",
  "rebuffer12678",
  "rebuffer1268",
  "rebuffer12687",
  "rebuffer1269",
  "rebuffer1270",
  "rebuffer1271",
  "rebuffer1272",
  "rebuffer1273",
  "rebuffer1274",
  "rebuffer1275",
  "rebuffer1276",
  "rebuffer1277",
  "rebuffer1278",
  "rebuffer1279",
  "rebuffer1280",
  "rebuffer1281",
  "rebuffer1282",
  "rebuffer1283",
  "rebuffer1284",
  "rebuffer1285",
  "rebuffer1286",
  "rebuffer1287",
  "rebuffer1288",
  "rebuffer1289",
  "rebuffer1290",
  "rebuffer13325",
  "rebuffer14589",
  "rebuffer14601",
  "rebuffer1708",
  "rebuffer1709",
  "rebuffer1710",
  "rebuffer1711",
  "rebuffer1712",
  "rebuffer1713",
  "rebuffer1714",
  "rebuffer1715",
  "rebuffer1716",
  "rebuffer1717",
  "rebuffer1718",
  "rebuffer1739",
  "rebuffer1740",
  "rebuffer1741",
  "rebuffer1743",
  "rebuffer1744",
  "rebuffer1745",
  "rebuffer1746",
  "rebuffer1747",
  "rebuffer1748",
  "rebuffer1749",
  "rebuffer1750",
  "rebuffer1752",
  "rebuffer1753",
  "rebuffer1754",
  "rebuffer1755",
  "rebuffer1756",
  "rebuffer1757",
  "rebuffer1758",
  "rebuffer1759",
  "rebuffer1762",
  "rebuffer1763",
  "rebuffer1764",
  "rebuffer1765",
  "rebuffer1766",
  "rebuffer1767",
  "rebuffer1768",
  "rebuffer1769",
  "rebuffer1770",
  "rebuffer2130",
  "rebuffer2133",
  "rebuffer2134",
  "rebuffer2135",
  "rebuffer2137",
  "rebuffer2138",
  "rebuffer2139",
  "rebuffer2140",
  "rebuffer2141",
  "rebuffer2142",
  "rebuffer2143",
  "rebuffer2144",
  "rebuffer2145",
  "rebuffer2146",
  "rebuffer2147",
  "rebuffer2149",
  "rebuffer2150",
  "rebuffer2151",
  "rebuffer2152",
  "rebuffer2153",
  "rebuffer2154",
  "rebuffer2521",
  "rebuffer2522",
  "rebuffer2529",
  "rebuffer2530",
  "rebuffer2531",
  "rebuffer2533",
  "rebuffer2535",
  "rebuffer2536",
  "rebuffer2835",
  "rebuffer2837",
  "rebuffer2838",
  "rebuffer2843",
  "rebuffer2844",
  "rebuffer2846",
  "rebuffer2849",
  "rebuffer2850",
  "rebuffer2851",
  "rebuffer2852",
  "rebuffer2854",
  "rebuffer2855",
  "rebuffer2856",
  "rebuffer2857",
  "rebuffer2861",
  "rebuffer2862",
  "rebuffer2864",
  "rebuffer2865",
  "rebuffer8444",
  "rebuffer8445",
  "rebuffer8486",
  "rebuffer8787",
  "rebuffer8793",
  "rebuffer8794",
  "rebuffer9059",
  "rebuffer9062",
  "rebuffer9386",
  "rebuffer9475",
  "rebuffer9476",
  "rebuffer9477",
  "rebuffer9478",
  "rebuffer9479",
  "rebuffer9486",
  "rebuffer9487",
  "rebuffer9488",
  "rebuffer9525",
  "rebuffer9526",
  "remap12891",
  "remap13867",
  "remap13875",
  "remap13876",
  "remap14396",
  "remap14397",
  "remap14402",
  "remap14403",
  "remap14408",
  "remap14409",
  "remap14410",
  "remap14411",
  "remap14950",
  "remap20608",
  "remap20609",
  "remap20618",
  "remap20619",
  "remap20649",
  "remap20650",
  "remap20665",
  "remap20666",
  "remap20672",
  "remap20687",
  "remap20688",
  "remap20716",
  "remap20717",
  "remap20718",
  "remap20719",
  "remap20720",
  "remap20721",
  "remap20735",
  "remap20736",
  "remap20737",
  "remap20738",
  "remap20744",
  "remap20745",
  "remap20746",
  "remap20747",
  "remap20748",
  "remap20749",
  "remap20750",
  "remap20751",
  "remap20752",
  "remap20775",
  "remap20776",
  "remap20777",
  "remap20778",
  "remap20797",
  "remap20798",
  "remap20799",
  "remap20808",
  "remap20809",
  "remap20817",
  "remap20818",
  "remap20828",
  "remap20829",
  "remap20830",
  "remap20831",
  "remap20832",
  "remap20844",
  "remap20845",
  "remap20849",
  "remap20850",
  "remap20851",
  "remap20852",
  "remap20853",
  "remap20854",
  "remap20867",
  "remap20868",
  "remap20879",
  "remap20880",
  "remap20881",
  "remap20882",
]
