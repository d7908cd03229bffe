grade,level,file,sha256
943,sf_bank,final.def,69bcfef7602f58a9305494dd918e475c8c63f959bf3f380171f9d79be95b5d5e
943,sf_bank,final.gds,a10821733a8f870d1e6130a3c93e304527922f05803ca40bf5c926f555a98cb8
943,sf_discovery,final.def,f98f944637e74a0c39adb15f8e28606349f5b9fa9f997504f97dc4aa55dd5f8f
943,sf_discovery,final.gds,bc073af74f847da8d4712e3208e89a993a59485c806a93b3e992cb267d06c19e
943,sf_slice,final.def,f7a5ac7acb32355baead06e9e61cd38f152f2f97617e1f69ce7e3905b44d87f5
943,sf_slice,final.gds,25e02cf39dd2e3fe741547a5f4480986d895ea4f28cf7054975b58ddabb0c72f
1200,sf_bank,final.def,d1a279301b2dcff35839399050717957f500b04591e5d98f880d9dc21e8578bd
1200,sf_bank,final.gds,1a2522c73eb6a11ca0855b9da33bde1e207899526e6c4310536e650153a43e01
1200,sf_discovery,final.def,eb4257bd44cfc11573f841d8d08d89edd84b042d27ffa65008a73427db5687fd
1200,sf_discovery,final.gds,51a4bcd20f7603e330dd4e16910eff880d2d45fa22f02958ddd9c79f17d50b7a
1200,sf_slice,final.def,397937122715fa533d35ada4990b3f801f3fc757dc4a4b88c43c54ccad8c83be
1200,sf_slice,final.gds,1155e13693ead6d123af12a056632532384006cfdc192e2241211245f4c60796
