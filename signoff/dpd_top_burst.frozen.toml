# Written by flow/eco/frozen_table.sh from the ECO stage's list of the start
# cells that it removes, fill aside, since the frozen check does not count
# fill. The rebuilt check holds this copy equal to the one that make eco-final
# writes.
[frozen]
start = "build/dpd_top/results/asap7/dpd_top/base/6_final.odb"
keep = ["pins", "outline", "placement"]
reason = "gates, buffers and ties that drive nothing once the cones of release 1.1 drive their endpoints, swept by the ECO"
except = [
  "_08779_",  # removed: gate, drives nothing after the patch
  "_08782_",  # removed: gate, drives nothing after the patch
  "_08783_",  # removed: gate, drives nothing after the patch
  "_08791_",  # removed: gate, drives nothing after the patch
  "_08792_",  # removed: gate, drives nothing after the patch
  "_08793_",  # removed: gate, drives nothing after the patch
  "_08794_",  # removed: gate, drives nothing after the patch
  "_08795_",  # removed: gate, drives nothing after the patch
  "_08797_",  # removed: gate, drives nothing after the patch
  "_08798_",  # removed: gate, drives nothing after the patch
  "_08799_",  # removed: gate, drives nothing after the patch
  "_08800_",  # removed: gate, drives nothing after the patch
  "_08801_",  # removed: gate, drives nothing after the patch
  "_08802_",  # removed: gate, drives nothing after the patch
  "_08804_",  # removed: gate, drives nothing after the patch
  "_08805_",  # removed: gate, drives nothing after the patch
  "_08809_",  # removed: gate, drives nothing after the patch
  "_08813_",  # removed: gate, drives nothing after the patch
  "_08815_",  # removed: gate, drives nothing after the patch
  "_08816_",  # removed: gate, drives nothing after the patch
  "_08818_",  # removed: gate, drives nothing after the patch
  "_08819_",  # removed: gate, drives nothing after the patch
  "_08822_",  # removed: gate, drives nothing after the patch
  "_08823_",  # removed: gate, drives nothing after the patch
  "_08825_",  # removed: gate, drives nothing after the patch
  "_08826_",  # removed: gate, drives nothing after the patch
  "_08828_",  # removed: gate, drives nothing after the patch
  "_08829_",  # removed: gate, drives nothing after the patch
  "_08831_",  # removed: gate, drives nothing after the patch
  "_08834_",  # removed: gate, drives nothing after the patch
  "_08836_",  # removed: gate, drives nothing after the patch
  "_08837_",  # removed: gate, drives nothing after the patch
  "_08839_",  # removed: gate, drives nothing after the patch
  "_08840_",  # removed: gate, drives nothing after the patch
  "_08843_",  # removed: gate, drives nothing after the patch
  "_08844_",  # removed: gate, drives nothing after the patch
  "_08846_",  # removed: gate, drives nothing after the patch
  "_08847_",  # removed: gate, drives nothing after the patch
  "_08849_",  # removed: gate, drives nothing after the patch
  "_08850_",  # removed: gate, drives nothing after the patch
  "_08852_",  # removed: gate, drives nothing after the patch
  "_08853_",  # removed: gate, drives nothing after the patch
  "_08856_",  # removed: gate, drives nothing after the patch
  "_08857_",  # removed: gate, drives nothing after the patch
  "_08859_",  # removed: gate, drives nothing after the patch
  "_08860_",  # removed: gate, drives nothing after the patch
  "_08862_",  # removed: gate, drives nothing after the patch
  "_08863_",  # removed: gate, drives nothing after the patch
  "_08865_",  # removed: gate, drives nothing after the patch
  "_08867_",  # removed: gate, drives nothing after the patch
  "_08869_",  # removed: gate, drives nothing after the patch
  "_08870_",  # removed: gate, drives nothing after the patch
  "_08872_",  # removed: gate, drives nothing after the patch
  "_08873_",  # removed: gate, drives nothing after the patch
  "_08876_",  # removed: gate, drives nothing after the patch
  "_08877_",  # removed: gate, drives nothing after the patch
  "_08879_",  # removed: gate, drives nothing after the patch
  "_08880_",  # removed: gate, drives nothing after the patch
  "_08882_",  # removed: gate, drives nothing after the patch
  "_08883_",  # removed: gate, drives nothing after the patch
  "_08885_",  # removed: gate, drives nothing after the patch
  "_08886_",  # removed: gate, drives nothing after the patch
  "_08889_",  # removed: gate, drives nothing after the patch
  "_08890_",  # removed: gate, drives nothing after the patch
  "_08892_",  # removed: gate, drives nothing after the patch
  "_08893_",  # removed: gate, drives nothing after the patch
  "_08895_",  # removed: gate, drives nothing after the patch
  "_08896_",  # removed: gate, drives nothing after the patch
  "_08898_",  # removed: gate, drives nothing after the patch
  "_08900_",  # removed: gate, drives nothing after the patch
  "_08902_",  # removed: gate, drives nothing after the patch
  "_08903_",  # removed: gate, drives nothing after the patch
  "_08905_",  # removed: gate, drives nothing after the patch
  "_08906_",  # removed: gate, drives nothing after the patch
  "_08909_",  # removed: gate, drives nothing after the patch
  "_08910_",  # removed: gate, drives nothing after the patch
  "_08912_",  # removed: gate, drives nothing after the patch
  "_08913_",  # removed: gate, drives nothing after the patch
  "_08915_",  # removed: gate, drives nothing after the patch
  "_08916_",  # removed: gate, drives nothing after the patch
  "_08918_",  # removed: gate, drives nothing after the patch
  "_08919_",  # removed: gate, drives nothing after the patch
  "_08922_",  # removed: gate, drives nothing after the patch
  "_08923_",  # removed: gate, drives nothing after the patch
  "_08925_",  # removed: gate, drives nothing after the patch
  "_08926_",  # removed: gate, drives nothing after the patch
  "_08928_",  # removed: gate, drives nothing after the patch
  "_08929_",  # removed: gate, drives nothing after the patch
  "_08931_",  # removed: gate, drives nothing after the patch
  "_08933_",  # removed: gate, drives nothing after the patch
  "_08935_",  # removed: gate, drives nothing after the patch
  "_08936_",  # removed: gate, drives nothing after the patch
  "_08938_",  # removed: gate, drives nothing after the patch
  "_08939_",  # removed: gate, drives nothing after the patch
  "_08941_",  # removed: gate, drives nothing after the patch
  "_08942_",  # removed: gate, drives nothing after the patch
  "_08944_",  # removed: gate, drives nothing after the patch
  "_08945_",  # removed: gate, drives nothing after the patch
  "_08948_",  # removed: gate, drives nothing after the patch
  "_08949_",  # removed: gate, drives nothing after the patch
  "_08951_",  # removed: gate, drives nothing after the patch
  "_08952_",  # removed: gate, drives nothing after the patch
  "_11243_",  # removed: gate, drives nothing after the patch
  "_11248_",  # removed: gate, drives nothing after the patch
  "_11250_",  # removed: gate, drives nothing after the patch
  "_11251_",  # removed: gate, drives nothing after the patch
  "_11252_",  # removed: gate, drives nothing after the patch
  "_11253_",  # removed: gate, drives nothing after the patch
  "_11254_",  # removed: gate, drives nothing after the patch
  "_11256_",  # removed: gate, drives nothing after the patch
  "_11257_",  # removed: gate, drives nothing after the patch
  "_11258_",  # removed: gate, drives nothing after the patch
  "_11259_",  # removed: gate, drives nothing after the patch
  "_11260_",  # removed: gate, drives nothing after the patch
  "_11261_",  # removed: gate, drives nothing after the patch
  "_11262_",  # removed: gate, drives nothing after the patch
  "_11263_",  # removed: gate, drives nothing after the patch
  "_11264_",  # removed: gate, drives nothing after the patch
  "_11265_",  # removed: gate, drives nothing after the patch
  "_11266_",  # removed: gate, drives nothing after the patch
  "_11267_",  # removed: gate, drives nothing after the patch
  "_11268_",  # removed: gate, drives nothing after the patch
  "_11269_",  # removed: gate, drives nothing after the patch
  "_11270_",  # removed: gate, drives nothing after the patch
  "_11271_",  # removed: gate, drives nothing after the patch
  "_11272_",  # removed: gate, drives nothing after the patch
  "_11273_",  # removed: gate, drives nothing after the patch
  "_11275_",  # removed: gate, drives nothing after the patch
  "_11276_",  # removed: gate, drives nothing after the patch
  "_11277_",  # removed: gate, drives nothing after the patch
  "_11278_",  # removed: gate, drives nothing after the patch
  "_11279_",  # removed: gate, drives nothing after the patch
  "_11280_",  # removed: gate, drives nothing after the patch
  "_11281_",  # removed: gate, drives nothing after the patch
  "_11282_",  # removed: gate, drives nothing after the patch
  "_11283_",  # removed: gate, drives nothing after the patch
  "_11284_",  # removed: gate, drives nothing after the patch
  "_11285_",  # removed: gate, drives nothing after the patch
  "_11286_",  # removed: gate, drives nothing after the patch
  "_11287_",  # removed: gate, drives nothing after the patch
  "_11288_",  # removed: gate, drives nothing after the patch
  "_11289_",  # removed: gate, drives nothing after the patch
  "_11290_",  # removed: gate, drives nothing after the patch
  "_11291_",  # removed: gate, drives nothing after the patch
  "_11292_",  # removed: gate, drives nothing after the patch
  "_11293_",  # removed: gate, drives nothing after the patch
  "_11294_",  # removed: gate, drives nothing after the patch
  "_11295_",  # removed: gate, drives nothing after the patch
  "_11296_",  # removed: gate, drives nothing after the patch
  "_11297_",  # removed: gate, drives nothing after the patch
  "_11298_",  # removed: gate, drives nothing after the patch
  "_11299_",  # removed: gate, drives nothing after the patch
  "_11300_",  # removed: gate, drives nothing after the patch
  "_11301_",  # removed: gate, drives nothing after the patch
  "_11302_",  # removed: gate, drives nothing after the patch
  "_11303_",  # removed: gate, drives nothing after the patch
  "_11304_",  # removed: gate, drives nothing after the patch
  "_11305_",  # removed: gate, drives nothing after the patch
  "_11306_",  # removed: gate, drives nothing after the patch
  "_11307_",  # removed: gate, drives nothing after the patch
  "_11308_",  # removed: gate, drives nothing after the patch
  "_11309_",  # removed: gate, drives nothing after the patch
  "_11310_",  # removed: gate, drives nothing after the patch
  "_11311_",  # removed: gate, drives nothing after the patch
  "_11312_",  # removed: gate, drives nothing after the patch
  "_11313_",  # removed: gate, drives nothing after the patch
  "_11314_",  # removed: gate, drives nothing after the patch
  "_11315_",  # removed: gate, drives nothing after the patch
  "_11316_",  # removed: gate, drives nothing after the patch
  "_11317_",  # removed: gate, drives nothing after the patch
  "_11320_",  # removed: gate, drives nothing after the patch
  "_11321_",  # removed: gate, drives nothing after the patch
  "_11322_",  # removed: gate, drives nothing after the patch
  "_11323_",  # removed: gate, drives nothing after the patch
  "_11324_",  # removed: gate, drives nothing after the patch
  "_11326_",  # removed: gate, drives nothing after the patch
  "_11327_",  # removed: gate, drives nothing after the patch
  "_11329_",  # removed: gate, drives nothing after the patch
  "_11331_",  # removed: gate, drives nothing after the patch
  "_11332_",  # removed: gate, drives nothing after the patch
  "_11333_",  # removed: gate, drives nothing after the patch
  "_11334_",  # removed: gate, drives nothing after the patch
  "_11335_",  # removed: gate, drives nothing after the patch
  "_11336_",  # removed: gate, drives nothing after the patch
  "_11337_",  # removed: gate, drives nothing after the patch
  "_11338_",  # removed: gate, drives nothing after the patch
  "_11339_",  # removed: gate, drives nothing after the patch
  "_11340_",  # removed: gate, drives nothing after the patch
  "_11341_",  # removed: gate, drives nothing after the patch
  "_11342_",  # removed: gate, drives nothing after the patch
  "_11343_",  # removed: gate, drives nothing after the patch
  "_11344_",  # removed: gate, drives nothing after the patch
  "_11345_",  # removed: gate, drives nothing after the patch
  "_11346_",  # removed: gate, drives nothing after the patch
  "_11347_",  # removed: gate, drives nothing after the patch
  "_11348_",  # removed: gate, drives nothing after the patch
  "_11349_",  # removed: gate, drives nothing after the patch
  "_11350_",  # removed: gate, drives nothing after the patch
  "_11351_",  # removed: gate, drives nothing after the patch
  "_11352_",  # removed: gate, drives nothing after the patch
  "_11353_",  # removed: gate, drives nothing after the patch
  "_11354_",  # removed: gate, drives nothing after the patch
  "_11355_",  # removed: gate, drives nothing after the patch
  "_11356_",  # removed: gate, drives nothing after the patch
  "_11357_",  # removed: gate, drives nothing after the patch
  "_11358_",  # removed: gate, drives nothing after the patch
  "_11359_",  # removed: gate, drives nothing after the patch
  "_11360_",  # removed: gate, drives nothing after the patch
  "_11361_",  # removed: gate, drives nothing after the patch
  "_11362_",  # removed: gate, drives nothing after the patch
  "_11363_",  # removed: gate, drives nothing after the patch
  "_11364_",  # removed: gate, drives nothing after the patch
  "_11365_",  # removed: gate, drives nothing after the patch
  "_11366_",  # removed: gate, drives nothing after the patch
  "_11550_",  # removed: gate, drives nothing after the patch
  "_11551_",  # removed: gate, drives nothing after the patch
  "_11552_",  # removed: gate, drives nothing after the patch
  "_11553_",  # removed: gate, drives nothing after the patch
  "_11554_",  # removed: gate, drives nothing after the patch
  "_11570_",  # removed: gate, drives nothing after the patch
  "_11571_",  # removed: gate, drives nothing after the patch
  "_11573_",  # removed: gate, drives nothing after the patch
  "_11574_",  # removed: gate, drives nothing after the patch
  "_11576_",  # removed: gate, drives nothing after the patch
  "_11577_",  # removed: gate, drives nothing after the patch
  "_11579_",  # removed: gate, drives nothing after the patch
  "_11580_",  # removed: gate, drives nothing after the patch
  "_11582_",  # removed: gate, drives nothing after the patch
  "_11583_",  # removed: gate, drives nothing after the patch
  "_11584_",  # removed: gate, drives nothing after the patch
  "_11585_",  # removed: gate, drives nothing after the patch
  "_11586_",  # removed: gate, drives nothing after the patch
  "_11587_",  # removed: gate, drives nothing after the patch
  "_11609_",  # removed: gate, drives nothing after the patch
  "_11610_",  # removed: gate, drives nothing after the patch
  "_11611_",  # removed: gate, drives nothing after the patch
  "_11612_",  # removed: gate, drives nothing after the patch
  "_11613_",  # removed: gate, drives nothing after the patch
  "_11614_",  # removed: gate, drives nothing after the patch
  "_11615_",  # removed: gate, drives nothing after the patch
  "_11616_",  # removed: gate, drives nothing after the patch
  "_11617_",  # removed: gate, drives nothing after the patch
  "_11618_",  # removed: gate, drives nothing after the patch
  "_11619_",  # removed: gate, drives nothing after the patch
  "_11620_",  # removed: gate, drives nothing after the patch
  "_11621_",  # removed: gate, drives nothing after the patch
  "_11622_",  # removed: gate, drives nothing after the patch
  "_11623_",  # removed: gate, drives nothing after the patch
  "_11624_",  # removed: gate, drives nothing after the patch
  "_11625_",  # removed: gate, drives nothing after the patch
  "_11626_",  # removed: gate, drives nothing after the patch
  "_11627_",  # removed: gate, drives nothing after the patch
  "_11634_",  # removed: gate, drives nothing after the patch
  "_11635_",  # removed: gate, drives nothing after the patch
  "_11636_",  # removed: gate, drives nothing after the patch
  "_11637_",  # removed: gate, drives nothing after the patch
  "_11638_",  # removed: gate, drives nothing after the patch
  "_11639_",  # removed: gate, drives nothing after the patch
  "_11640_",  # removed: gate, drives nothing after the patch
  "_11641_",  # removed: gate, drives nothing after the patch
  "_11642_",  # removed: gate, drives nothing after the patch
  "_11643_",  # removed: gate, drives nothing after the patch
  "_11644_",  # removed: gate, drives nothing after the patch
  "_11645_",  # removed: gate, drives nothing after the patch
  "_11646_",  # removed: gate, drives nothing after the patch
  "_11647_",  # removed: gate, drives nothing after the patch
  "_11648_",  # removed: gate, drives nothing after the patch
  "_11649_",  # removed: gate, drives nothing after the patch
  "_11650_",  # removed: gate, drives nothing after the patch
  "_11651_",  # removed: gate, drives nothing after the patch
  "_11652_",  # removed: gate, drives nothing after the patch
  "_11653_",  # removed: gate, drives nothing after the patch
  "_11654_",  # removed: gate, drives nothing after the patch
  "_11659_",  # removed: gate, drives nothing after the patch
  "_11660_",  # removed: gate, drives nothing after the patch
  "_11661_",  # removed: gate, drives nothing after the patch
  "_11662_",  # removed: gate, drives nothing after the patch
  "_11663_",  # removed: gate, drives nothing after the patch
  "_11664_",  # removed: gate, drives nothing after the patch
  "_11665_",  # removed: gate, drives nothing after the patch
  "_11666_",  # removed: gate, drives nothing after the patch
  "_11667_",  # removed: gate, drives nothing after the patch
  "_11670_",  # removed: gate, drives nothing after the patch
  "_11671_",  # removed: gate, drives nothing after the patch
  "_11672_",  # removed: gate, drives nothing after the patch
  "_11700__1",  # removed: tie, drives nothing after the patch
  "_11701__2",  # removed: tie, drives nothing after the patch
  "_11702__3",  # removed: tie, drives nothing after the patch
  "hold3805",  # removed: buffer, drives nothing after the patch
  "hold3812",  # removed: buffer, drives nothing after the patch
  "hold3853",  # removed: buffer, drives nothing after the patch
  "hold4238",  # removed: buffer, drives nothing after the patch
  "hold4280",  # removed: buffer, drives nothing after the patch
  "hold4309",  # removed: buffer, drives nothing after the patch
  "hold4330",  # removed: buffer, drives nothing after the patch
  "hold5351",  # removed: buffer, drives nothing after the patch
  "hold5365",  # removed: buffer, drives nothing after the patch
  "place2872",  # removed: buffer, drives nothing after the patch
  "place2883",  # removed: buffer, drives nothing after the patch
  "place2884",  # removed: buffer, drives nothing after the patch
  "place2885",  # removed: buffer, drives nothing after the patch
]
