grade,level,file,sha256
943,sf_bank,final.def,df28a064e83c9d8606a5da9920e1562b0e7a51332eb63e413eba13fda11e49ba
943,sf_bank,final.gds,984f24fff4d9cfa6e6ed1988427b834d824293ebfd984a069d162a33db4431f9
943,sf_discovery,final.def,b999aec0e0db80a5d4e5e82cbcd8c794d8485311dad9b648165a0c91df6d1a06
943,sf_discovery,final.gds,d15f53519808be47f772abae80680560f02b8f84a7125fc4134c25ecbd5cabfb
943,sf_slice,final.def,4cf3b928b3f739e0a6ccef2dd7d77260e704e949413f101bc3c0ed841f642309
943,sf_slice,final.gds,0621856b84a2ffa9a74c3ba2a4ee1bc23de6fb507993c7ec56e092dc61d6ecd1
1200,sf_bank,final.def,0d6405edac7c98e36f65b5290dd3688d6b732b6e4d99e83ee27deaa401f1d71b
1200,sf_bank,final.gds,0ae4413ff2927f99ebe8ee39d5d2a4b93e8127b4a5ac2945a5598417a8a8aa8e
1200,sf_discovery,final.def,fc9793d1c6e5d7724fed399c4c0a88a742f221a3a21afe9716f5764713afd1a8
1200,sf_discovery,final.gds,f3203df9075aa46326941e574ec9d05fef4183f4a22c10997e3e71e888cabdef
1200,sf_slice,final.def,0db2f8f4c646ef42f1bdf9b6c2c3a7ff3484d69f0e88f1c6c6cda5a70a91824c
1200,sf_slice,final.gds,7a62cc8e62a94b39cdb6206696e7d031ae32847edb52b32f791dfaea241a305b
