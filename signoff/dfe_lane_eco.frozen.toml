# Written by eco/exceptions.py from the ECO stage's report (make eco-exceptions).
# 722 gates of the old cones, removed once nothing read them, and
# 4 new registers, added as sinks on the clock tree's leaves.
[frozen]
reason = "the gates of the changed registers' old fan-in cones are removed once no pin reads them, and the new HIST_INTERVAL flops are added as sinks on existing leaves of the clock tree"
except = [
    "u_control.u_registers.hist_interval[0]$_DFFE_PP_",
    "u_control.u_registers.hist_interval[1]$_DFFE_PP_",
    "u_control.u_registers.hist_interval[2]$_DFFE_PP_",
    "u_control.u_registers.hist_interval[3]$_DFFE_PP_",
    "_10735_",
    "_14052_",
    "_14098_",
    "_14118_",
    "_14119_",
    "_14120_",
    "_14126_",
    "_14127_",
    "_14130_",
    "_14132_",
    "_14136_",
    "_14137_",
    "_14142_",
    "_14143_",
    "_14145_",
    "_14146_",
    "_14147_",
    "_14153_",
    "_14155_",
    "_14157_",
    "_14158_",
    "_14198_",
    "_14213_",
    "_14214_",
    "_14215_",
    "_14216_",
    "_14218_",
    "_14219_",
    "_14221_",
    "_14222_",
    "_14223_",
    "_14224_",
    "_14225_",
    "_14226_",
    "_14227_",
    "_14228_",
    "_14229_",
    "_14230_",
    "_14231_",
    "_14233_",
    "_14234_",
    "_14235_",
    "_14237_",
    "_14238_",
    "_14239_",
    "_14240_",
    "_14241_",
    "_14242_",
    "_14245_",
    "_14246_",
    "_14247_",
    "_14248_",
    "_14249_",
    "_14250_",
    "_14251_",
    "_14252_",
    "_14253_",
    "_14254_",
    "_14255_",
    "_14256_",
    "_14257_",
    "_14258_",
    "_14259_",
    "_14260_",
    "_14261_",
    "_14262_",
    "_14263_",
    "_14264_",
    "_14265_",
    "_14266_",
    "_14267_",
    "_14268_",
    "_14269_",
    "_14270_",
    "_14271_",
    "_14272_",
    "_14273_",
    "_14274_",
    "_14275_",
    "_14276_",
    "_14277_",
    "_14278_",
    "_14279_",
    "_14280_",
    "_14281_",
    "_14282_",
    "_14283_",
    "_14284_",
    "_14285_",
    "_14286_",
    "_14287_",
    "_14288_",
    "_14289_",
    "_14290_",
    "_14291_",
    "_14292_",
    "_14293_",
    "_14294_",
    "_14295_",
    "_14296_",
    "_14297_",
    "_14298_",
    "_14299_",
    "_14300_",
    "_14301_",
    "_14302_",
    "_14303_",
    "_14304_",
    "_14305_",
    "_14306_",
    "_14307_",
    "_14308_",
    "_14309_",
    "_14310_",
    "_14311_",
    "_14312_",
    "_14313_",
    "_14314_",
    "_14315_",
    "_14316_",
    "_14317_",
    "_14319_",
    "_14320_",
    "_14321_",
    "_14322_",
    "_14323_",
    "_14324_",
    "_14325_",
    "_14327_",
    "_14328_",
    "_14329_",
    "_14330_",
    "_14331_",
    "_14332_",
    "_14333_",
    "_14334_",
    "_14335_",
    "_14336_",
    "_14337_",
    "_14338_",
    "_14339_",
    "_14340_",
    "_14341_",
    "_14342_",
    "_14343_",
    "_14344_",
    "_14345_",
    "_14346_",
    "_14347_",
    "_14348_",
    "_14349_",
    "_14350_",
    "_14351_",
    "_14352_",
    "_14353_",
    "_14354_",
    "_14355_",
    "_14356_",
    "_14357_",
    "_14358_",
    "_14359_",
    "_14360_",
    "_14361_",
    "_14362_",
    "_14363_",
    "_14364_",
    "_14365_",
    "_14366_",
    "_14367_",
    "_14368_",
    "_14369_",
    "_14370_",
    "_14371_",
    "_14372_",
    "_14373_",
    "_14374_",
    "_14375_",
    "_14376_",
    "_14377_",
    "_14378_",
    "_14379_",
    "_14380_",
    "_14381_",
    "_14382_",
    "_14383_",
    "_14384_",
    "_14385_",
    "_14386_",
    "_14387_",
    "_14388_",
    "_14389_",
    "_14390_",
    "_14391_",
    "_14392_",
    "_14393_",
    "_14394_",
    "_14395_",
    "_14396_",
    "_14397_",
    "_14398_",
    "_14399_",
    "_14400_",
    "_14401_",
    "_14402_",
    "_14403_",
    "_14404_",
    "_14405_",
    "_14406_",
    "_14407_",
    "_14408_",
    "_14409_",
    "_14410_",
    "_14411_",
    "_14412_",
    "_14413_",
    "_14414_",
    "_14415_",
    "_14416_",
    "_14417_",
    "_14418_",
    "_14419_",
    "_14420_",
    "_14421_",
    "_14422_",
    "_14423_",
    "_14424_",
    "_14425_",
    "_14426_",
    "_14427_",
    "_14428_",
    "_14429_",
    "_14430_",
    "_14431_",
    "_14432_",
    "_14433_",
    "_14434_",
    "_14435_",
    "_14436_",
    "_14437_",
    "_14438_",
    "_14439_",
    "_14440_",
    "_14441_",
    "_14442_",
    "_14443_",
    "_14444_",
    "_14445_",
    "_14446_",
    "_14447_",
    "_14448_",
    "_14449_",
    "_14450_",
    "_14451_",
    "_14452_",
    "_14453_",
    "_14454_",
    "_14455_",
    "_14456_",
    "_14457_",
    "_14458_",
    "_14459_",
    "_14460_",
    "_14461_",
    "_14462_",
    "_14463_",
    "_14464_",
    "_14465_",
    "_14466_",
    "_14467_",
    "_14468_",
    "_14469_",
    "_14470_",
    "_14471_",
    "_14472_",
    "_14473_",
    "_14474_",
    "_14475_",
    "_14476_",
    "_14477_",
    "_14478_",
    "_14479_",
    "_14480_",
    "_14481_",
    "_14482_",
    "_14483_",
    "_14484_",
    "_14485_",
    "_14486_",
    "_14487_",
    "_14488_",
    "_14489_",
    "_14490_",
    "_14491_",
    "_14492_",
    "_14493_",
    "_14494_",
    "_14495_",
    "_14496_",
    "_14497_",
    "_14498_",
    "_14499_",
    "_14500_",
    "_14501_",
    "_14502_",
    "_14503_",
    "_14504_",
    "_14505_",
    "_14506_",
    "_14507_",
    "_14508_",
    "_14509_",
    "_14510_",
    "_14511_",
    "_14512_",
    "_14513_",
    "_14514_",
    "_14515_",
    "_14516_",
    "_14517_",
    "_14518_",
    "_14519_",
    "_14520_",
    "_14521_",
    "_14522_",
    "_14523_",
    "_14524_",
    "_14525_",
    "_14526_",
    "_14527_",
    "_14528_",
    "_14529_",
    "_14530_",
    "_14531_",
    "_14532_",
    "_14533_",
    "_14534_",
    "_14535_",
    "_14536_",
    "_14537_",
    "_14538_",
    "_14539_",
    "_14542_",
    "_14547_",
    "_14548_",
    "_14549_",
    "_14553_",
    "_14554_",
    "_14555_",
    "_14558_",
    "_14559_",
    "_14562_",
    "_14563_",
    "_14565_",
    "_14566_",
    "_14569_",
    "_14570_",
    "_14571_",
    "_14572_",
    "_14577_",
    "_14578_",
    "_14583_",
    "_14584_",
    "_14589_",
    "_14590_",
    "_14595_",
    "_14596_",
    "_14597_",
    "_14598_",
    "_14599_",
    "_14600_",
    "_14616_",
    "_14617_",
    "_14618_",
    "_14619_",
    "_14620_",
    "_14621_",
    "_14622_",
    "_14623_",
    "_14624_",
    "_14625_",
    "_14626_",
    "_14627_",
    "_14628_",
    "_14629_",
    "_14630_",
    "_14631_",
    "_14632_",
    "_14633_",
    "_14634_",
    "_14635_",
    "_14636_",
    "_14637_",
    "_14638_",
    "_14639_",
    "_14640_",
    "_14641_",
    "_14642_",
    "_14643_",
    "_14644_",
    "_14645_",
    "_14646_",
    "_14647_",
    "_14648_",
    "_14649_",
    "_14650_",
    "_14651_",
    "_14652_",
    "_14653_",
    "_14654_",
    "_14655_",
    "_14657_",
    "_14658_",
    "_14659_",
    "_14660_",
    "_14661_",
    "_14662_",
    "_14663_",
    "_14664_",
    "_14665_",
    "_14666_",
    "_14667_",
    "_14668_",
    "_14669_",
    "_14670_",
    "_14671_",
    "_14672_",
    "_14673_",
    "_14674_",
    "_14675_",
    "_14676_",
    "_14677_",
    "_14678_",
    "_14679_",
    "_14680_",
    "_14681_",
    "_14682_",
    "_14683_",
    "_14684_",
    "_14685_",
    "_14686_",
    "_14687_",
    "_14688_",
    "_14689_",
    "_14690_",
    "_14691_",
    "_14692_",
    "_14693_",
    "_14694_",
    "_14695_",
    "_14696_",
    "_14697_",
    "_14698_",
    "_14699_",
    "_14700_",
    "_14701_",
    "_14702_",
    "_14703_",
    "_14704_",
    "_14705_",
    "_14706_",
    "_14707_",
    "_14708_",
    "_14709_",
    "_14710_",
    "_14711_",
    "_14712_",
    "_14713_",
    "_14714_",
    "_14715_",
    "_14716_",
    "_14717_",
    "_14718_",
    "_14719_",
    "_14720_",
    "_14721_",
    "_14722_",
    "_14723_",
    "_14724_",
    "_14725_",
    "_14726_",
    "_14727_",
    "_14728_",
    "_14729_",
    "_14730_",
    "_14731_",
    "_14732_",
    "_14733_",
    "_14734_",
    "_14735_",
    "_14736_",
    "_14737_",
    "_14738_",
    "_14739_",
    "_14740_",
    "_14741_",
    "_14742_",
    "_14743_",
    "_14744_",
    "_14745_",
    "_14746_",
    "_14747_",
    "_14748_",
    "_14749_",
    "_14750_",
    "_14751_",
    "_14752_",
    "_14753_",
    "_14754_",
    "_14755_",
    "_14756_",
    "_14757_",
    "_14758_",
    "_14759_",
    "_14760_",
    "_14761_",
    "_14762_",
    "_14763_",
    "_14764_",
    "_14765_",
    "_14766_",
    "_14767_",
    "_14768_",
    "_14769_",
    "_14770_",
    "_14771_",
    "_14772_",
    "_14773_",
    "_14774_",
    "_14775_",
    "_14776_",
    "_14777_",
    "_14778_",
    "_14779_",
    "_14780_",
    "_14781_",
    "_14782_",
    "_14783_",
    "_14784_",
    "_14785_",
    "_14786_",
    "_14787_",
    "_14788_",
    "_14789_",
    "_14790_",
    "_14791_",
    "_14792_",
    "_14793_",
    "_14794_",
    "_14795_",
    "_14796_",
    "_14797_",
    "_14798_",
    "_14799_",
    "_14800_",
    "_14801_",
    "_14802_",
    "_14803_",
    "_14804_",
    "_14805_",
    "_14806_",
    "_14807_",
    "_14808_",
    "_14809_",
    "_14810_",
    "_14811_",
    "_14812_",
    "_14813_",
    "_14814_",
    "_14815_",
    "_14816_",
    "_14817_",
    "_14818_",
    "_14819_",
    "_14820_",
    "_14821_",
    "_14822_",
    "_14823_",
    "_14824_",
    "_14825_",
    "_14826_",
    "_14827_",
    "_14828_",
    "_14829_",
    "_14830_",
    "_14831_",
    "_14832_",
    "_14833_",
    "_14834_",
    "_14835_",
    "_14836_",
    "_14837_",
    "_14838_",
    "_14839_",
    "_14841_",
    "_14842_",
    "_14843_",
    "_14845_",
    "_14879_",
    "_14880_",
    "_14881_",
    "_14882_",
    "_14883_",
    "_14885_",
    "_14886_",
    "_14887_",
    "_14888_",
    "_14889_",
    "_14891_",
    "_14892_",
    "_14893_",
    "_14894_",
    "_14896_",
    "_14897_",
    "_14898_",
    "_14900_",
    "_14901_",
    "_14902_",
    "_14903_",
    "_14904_",
    "_14905_",
    "_14907_",
    "_14908_",
    "_14909_",
    "_14910_",
    "_14912_",
    "_14913_",
    "_14914_",
    "_14915_",
    "_14916_",
    "_14918_",
    "_14919_",
    "_14920_",
    "_14924_",
    "_14925_",
    "_14926_",
    "_14927_",
    "_14928_",
    "_14930_",
    "_14931_",
    "_14932_",
    "_14933_",
    "_14935_",
    "_14936_",
    "_14937_",
    "_14938_",
    "_14940_",
    "_14941_",
    "_14942_",
    "_14943_",
    "_14944_",
    "_14945_",
    "_14946_",
    "_14947_",
    "_14948_",
    "_14949_",
    "_14951_",
    "_14952_",
    "_14953_",
    "_14954_",
    "_16255_",
    "_16256_",
    "_16393_",
    "_16394_",
    "_16395_",
    "load_slew146081",
    "load_slew146082",
    "load_slew146083",
    "load_slew146084",
    "load_slew146085",
    "load_slew146086",
    "load_slew146087",
    "load_slew146088",
    "load_slew146089",
    "load_slew150071",
    "rebuffer146544",
    "rebuffer147325",
    "rebuffer147326",
    "rebuffer147470",
    "rebuffer147525",
    "rebuffer147528",
    "rebuffer147529",
    "rebuffer147530",
    "rebuffer147531",
    "rebuffer147562",
    "rebuffer147563",
    "rebuffer147564",
    "rebuffer147565",
    "rebuffer147576",
    "rebuffer147577",
    "rebuffer147578",
    "rebuffer147579",
    "rebuffer147580",
    "rebuffer147581",
    "rebuffer147594",
    "rebuffer147595",
    "rebuffer147596",
    "rebuffer147597",
    "rebuffer147598",
    "rebuffer147599",
    "rebuffer147600",
    "rebuffer147601",
    "rebuffer147602",
    "rebuffer147613",
    "rebuffer147614",
    "rebuffer147615",
    "rebuffer147616",
    "rebuffer147624",
    "rebuffer147625",
    "rebuffer147634",
    "rebuffer147643",
    "rebuffer147644",
    "rebuffer147648",
    "rebuffer147657",
    "rebuffer148097",
    "remap151738",
    "remap151739",
    "remap151758",
    "remap151759",
    "remap151761",
    "remap151762",
    "remap151763",
    "remap151764",
]
