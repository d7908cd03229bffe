grade,level,file,sha256
943,sf_bank,final.def,863a651562a737b4c2ae77adfca12df63f23751d8ee6bc4e9ebcfb24c7c38cca
943,sf_bank,final.gds,0857e751628ebebd26d06d75500b2528fc7546e1fb360fd2506a0ce496eed59e
943,sf_discovery,final.def,814031d733a203310ad3773772cb32ad454a4887ce938713d4a84217f5ce2176
943,sf_discovery,final.gds,9809879bfec61b2960098bbf3fb44592a103e06fbd33eab3be8e3684c3b8eeb4
943,sf_slice,final.def,0c86c6174855bd044783e8838933bd851293f981d21ba441276d249b4fcaf35d
943,sf_slice,final.gds,864766292d5ea79d84b9ff41454be398313696358af6e0e5c7ed1bcc0c3e1293
1200,sf_bank,final.def,ffe6172e33bca31e0636bda84e8d004432a4e59dcd588888ccc4574233150828
1200,sf_bank,final.gds,869bb1fda46419d31aa81cbb6fb92162ca084f02c4eea0d9cd8c5a0258592157
1200,sf_discovery,final.def,3300ad32fafe12573e4a3e4913e395eed4a42d6ef9b3ac8ab5dfaf9f355d3c59
1200,sf_discovery,final.gds,1bcb4cc9e5bd9e6125c8ec578be9e10a6442e93445937c429ab8e3e3bdfa79e7
1200,sf_slice,final.def,7155b5239b90e4eb11c75b5165e46267515229ced9f0f728cff2d4097e9f7db0
1200,sf_slice,final.gds,a12d9b870ac02fc2430a77fddaf614ea019382311f2bc3553379b74c9b039be8
