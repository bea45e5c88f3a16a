// made by: python3 eco/gen_stream_cases.py
// run ready_beats: stream words, each channel in its own order
0000000000000701
0064019000000001
0064019080200001
0064019100400001
0064019180600001
0064019200800001
0064019280a00001
0064019300c00001
0064019380e00001
0065019440100001
00650194c0300001
0065019540500001
00650195c0700001
0065019640900001
00650196c0b00001
0065019740d00001
00650197c0f00001
0066019800000001
0066019880200001
0066019900400001
0066019980600001
0066019a00800001
0066019a80a00001
0066019b00c00001
0066019b80e00001
0067019c40100001
0067019cc0300001
0067019d40500001
0067019dc0700001
0067019e40900001
0067019ec0b00001
0067019f40d00001
0067019fc0f00001
006801a000000001
006801a080200001
006801a100400001
006801a180600001
006801a200800001
006801a280a00001
006801a300c00001
006801a380e00001
006901a440100001
006901a4c0300001
006901a540500001
006901a5c0700001
006901a640900001
006901a6c0b00001
006901a740d00001
006901a7c0f00001
006a01a800000001
006a01a880200001
006a01a900400001
006a01a980600001
006a01aa00800001
006a01aa80a00001
006a01ab00c00001
006a01ab80e00001
006b01ac40100001
006b01acc0300001
006b01ad40500001
006b01adc0700001
006b01ae40900001
006b01aec0b00001
006b01af40d00001
006b01afc0f00001
006c01b000000001
006c01b080200001
006c01b100400001
006c01b180600001
006c01b200800001
006c01b280a00001
006c01b300c00001
006c01b380e00001
006d01b440100001
006d01b4c0300001
006d01b540500001
006d01b5c0700001
006d01b640900001
006d01b6c0b00001
006d01b740d00001
006d01b7c0f00001
006e01b800000001
006e01b880200001
006e01b900400001
006e01b980600001
006e01ba00800001
006e01ba80a00001
006e01bb00c00001
006e01bb80e00001
006f01bc40100001
006f01bcc0300001
006f01bd40500001
006f01bdc0700001
006f01be40900001
006f01bec0b00001
006f01bf40d00001
006f01bfc0f00001
007001c000000001
007001c080200001
007001c100400001
007001c180600001
007001c200800001
007001c280a00001
007001c300c00001
007001c380e00001
007101c440100001
007101c4c0300001
007101c540500001
007101c5c0700001
007101c640900001
007101c6c0b00001
007101c740d00001
007101c7c0f00001
007201c800000001
007201c880200001
007201c900400001
007201c980600001
007201ca00800001
007201ca80a00001
007201cb00c00001
007201cb80e00001
007301cc40100001
007301ccc0300001
007301cd40500001
007301cdc0700001
007301ce40900001
007301cec0b00001
007301cf40d00001
007301cfc0f00001
007401d000000001
007401d080200001
007401d100400001
007401d180600001
007401d200800001
007401d280a00001
007401d300c00001
007401d380e00001
007501d440100001
007501d4c0300001
007501d540500001
007501d5c0700001
007501d640900001
007501d6c0b00001
007501d740d00001
007501d7c0f00001
007601d800000001
007601d880200001
007601d900400001
007601d980600001
007601da00800001
007601da80a00001
007601db00c00001
007601db80e00001
007701dc40100001
007701dcc0300001
007701dd40500001
007701ddc0700001
007701de40900001
007701dec0b00001
007701df40d00001
007701dfc0f00001
007801e000000001
007801e080200001
007801e100400001
007801e180600001
007801e200800001
007801e280a00001
007801e300c00001
007801e380e00001
007901e440100001
007901e4c0300001
007901e540500001
007901e5c0700001
007901e640900001
007901e6c0b00001
007901e740d00001
007901e7c0f00001
007a01e800000001
007a01e880200001
007a01e900400001
007a01e980600001
007a01ea00800001
007a01ea80a00001
007a01eb00c00001
007a01eb80e00001
007b01ec40100001
007b01ecc0300001
007b01ed40500001
007b01edc0700001
007b01ee40900001
007b01eec0b00001
007b01ef40d00001
007b01efc0f00001
007c01f000000001
007c01f080200001
007c01f100400001
007c01f180600001
007c01f200800001
007c01f280a00001
007c01f300c00001
007c01f380e00001
007d01f440100001
007d01f4c0300001
007d01f540500001
007d01f5c0700001
007d01f640900001
007d01f6c0b00001
007d01f740d00001
007d01f7c0f00001
007e01f800000001
007e01f880200001
007e01f900400001
007e01f980600001
007e01fa00800001
007e01fa80a00001
007e01fb00c00001
007e01fb80e00001
007f01fc40100001
007f01fcc0300001
007f01fd40500001
007f01fdc0700001
007f01fe40900001
007f01fec0b00001
007f01ff40d00001
007f01ffc0f00001
0080020000000001
0080020080200001
0080020100400001
0080020180600001
0080020200800001
0080020280a00001
0080020300c00001
0080020380e00001
0081020440100001
00810204c0300001
0081020540500001
00810205c0700001
0081020640900001
00810206c0b00001
0081020740d00001
00810207c0f00001
0082020800000001
0082020880200001
0082020900400001
0082020980600001
0082020a00800001
0082020a80a00001
0082020b00c00001
0082020b80e00001
0083020c40100001
0083020cc0300001
0083020d40500001
0083020dc0700001
0083020e40900001
0083020ec0b00001
0083020f40d00001
0083020fc0f00001
0084021000000001
0084021080200001
0084021100400001
0084021180600001
0084021200800001
0084021280a00001
0084021300c00001
0084021380e00001
0085021440100001
00850214c0300001
0085021540500001
00850215c0700001
0085021640900001
00850216c0b00001
0085021740d00001
00850217c0f00001
0086021800000001
0086021880200001
0086021900400001
0086021980600001
0086021a00800001
0086021a80a00001
0086021b00c00001
0086021b80e00001
0087021c40100001
0087021cc0300001
0087021d40500001
0087021dc0700001
0087021e40900001
0087021ec0b00001
0087021f40d00001
0087021fc0f00001
0088022000000001
0088022080200001
0088022100400001
0088022180600001
0088022200800001
0088022280a00001
0088022300c00001
0088022380e00001
0089022440100001
00890224c0300001
0089022540500001
00890225c0700001
0089022640900001
00890226c0b00001
0089022740d00001
00890227c0f00001
008a022800000001
008a022880200001
008a022900400001
008a022980600001
008a022a00800001
008a022a80a00001
008a022b00c00001
008a022b80e00001
008b022c40100001
008b022cc0300001
008b022d40500001
008b022dc0700001
008b022e40900001
008b022ec0b00001
008b022f40d00001
008b022fc0f00001
008d0234f9400008
008d023585624005
008d023763e14023
008e023836120013
008e0238b9328012
008e023ac7b5000e
00900240140b801b
0092024ac2b9c026
0093024c42124008
0093024d7660000b
009402506d248026
009502554152c00b
009502568da4c007
0095025777e30016
0097025f44d10001
00980261a86a4002
009802658d68c01f
0099026adec14038
009a026b2bd1001a
009a026b5cdf4022
009b026e1c908027
009b026f90e54006
009f027d615a0008
009f027dd47a0015
009f027fa7f38028
00a102846e1d0007
00a10285ab72001e
00a0028671a6c031
00a3028ee6bf0017
00c8032000000001
00c8032080200001
00c8032100400001
00c8032180600001
00c8032200800001
00c8032280a00001
00c8032300c00001
00c8032380e00001
00c9032440100001
00c90324c0300001
00c9032540500001
00c90325c0700001
00c9032640900001
00c90326c0b00001
00c9032740d00001
00c90327c0f00001
00ca032800000001
00ca032880200001
00ca032900400001
00ca032980600001
00ca032a00800001
00ca032a80a00001
00ca032b00c00001
00ca032b80e00001
00cb032c40100001
00cb032cc0300001
00cb032d40500001
00cb032dc0700001
00cb032e40900001
00cb032ec0b00001
00cb032f40d00001
00cb032fc0f00001
00cc033000000001
00cc033080200001
00cc033100400001
00cc033180600001
00cc033200800001
00cc033280a00001
00cc033300c00001
00cc033380e00001
00cd033440100001
00cd0334c0300001
00cd033540500001
00cd0335c0700001
00cd033640900001
00cd0336c0b00001
00cd033740d00001
00cd0337c0f00001
00ce033800000001
00ce033880200001
00ce033900400001
00ce033980600001
00ce033a00800001
00ce033a80a00001
00ce033b00c00001
00ce033b80e00001
00cf033c40100001
00cf033cc0300001
00cf033d40500001
00cf033dc0700001
00cf033e40900001
00cf033ec0b00001
00cf033f40d00001
00cf033fc0f00001
00d0034000000001
00d0034080200001
00d0034100400001
00d0034180600001
00d0034200800001
00d0034280a00001
00d0034300c00001
00d0034380e00001
00d1034440100001
00d10344c0300001
00d1034540500001
00d10345c0700001
00d1034640900001
00d10346c0b00001
00d1034740d00001
00d10347c0f00001
00d3034f3fd6801c
00d3034f90e6c00c
00d3034fc6f30007
00d5035820100031
00d6035a88aa4022
00da03690949c01f
00da036a8fa7400f
00db036ec8b9c020
00db036fc7f3c009
00dc03710d480014
00dd03756462c028
00dc037757df0038
444c113000000001
444c113080200001
444c113100400001
444c113180600001
444c113200800001
444c113280a00001
444c113300c00001
444c113380e00001
444d113440100001
444d1134c0300001
444d113540500001
444d1135c0700001
444d113640900001
444d1136c0b00001
444d113740d00001
444d1137c0f00001
444e113800000001
444e113880200001
444e113900400001
444e113980600001
444e113a00800001
444e113a80a00001
444e113b00c00001
444e113b80e00001
444f113c40100001
444f113cc0300001
444f113d40500001
444f113dc0700001
444f113e40900001
444f113ec0b00001
444f113f40d00001
444f113fc0f00001
4450114000000001
4450114080200001
4450114100400001
4450114180600001
4450114200800001
4450114280a00001
4450114300c00001
4450114380e00001
4451114440100001
44511144c0300001
4451114540500001
44511145c0700001
4451114640900001
44511146c0b00001
4451114740d00001
44511147c0f00001
4452114800000001
4452114880200001
4452114900400001
4452114980600001
4452114a00800001
4452114a80a00001
4452114b00c00001
4452114b80e00001
4453114c40100001
4453114cc0300001
4453114d40500001
4453114dc0700001
4453114e40900001
4453114ec0b00001
4453114f40d00001
4453114fc0f00001
4454115000000001
4454115080200001
4454115100400001
4454115180600001
4454115200800001
4454115280a00001
4454115300c00001
4454115380e00001
4455115440100001
44551154c0300001
4455115540500001
44551155c0700001
4455115640900001
44551156c0b00001
4455115740d00001
44551157c0f00001
4456115800000001
4456115880200001
4456115900400001
4456115980600001
4456115a00800001
4456115a80a00001
4456115b00c00001
4456115b80e00001
4457115c40100001
4457115cc0300001
4457115d40500001
4457115dc0700001
4457115e40900001
4457115ec0b00001
4457115f40d00001
4457115fc0f00001
4458116000000001
4458116080200001
4458116100400001
4458116180600001
4458116200800001
4458116280a00001
4458116300c00001
4458116380e00001
4459116440100001
44591164c0300001
4459116540500001
44591165c0700001
4459116640900001
44591166c0b00001
4459116740d00001
44591167c0f00001
445a116800000001
445a116880200001
445a116900400001
445a116980600001
445a116a00800001
445a116a80a00001
445a116b00c00001
445a116b80e00001
445b116c40100001
445b116cc0300001
445b116d40500001
445b116dc0700001
445b116e40900001
445b116ec0b00001
445b116f40d00001
445b116fc0f00001
445c117000000001
445c117080200001
445c117100400001
445c117180600001
445c117200800001
445c117280a00001
445c117300c00001
445c117380e00001
445d117440100001
445d1174c0300001
445d117540500001
445d1175c0700001
445d117640900001
445d1176c0b00001
445d117740d00001
445d1177c0f00001
445e117800000001
445e117880200001
445e117900400001
445e117980600001
445e117a00800001
445e117a80a00001
445e117b00c00001
445e117b80e00001
445f117c40100001
445f117cc0300001
445f117d40500001
445f117dc0700001
445f117e40900001
445f117ec0b00001
445f117f40d00001
445f117fc0f00001
4460118000000001
4460118080200001
4460118100400001
4460118180600001
4460118200800001
4460118280a00001
4460118300c00001
4460118380e00001
4461118440100001
44611184c0300001
4461118540500001
44611185c0700001
4461118640900001
44611186c0b00001
4461118740d00001
44611187c0f00001
4462118800000001
4462118880200001
4462118900400001
4462118980600001
4462118a00800001
4462118a80a00001
4462118b00c00001
4462118b80e00001
4463118c40100001
4463118cc0300001
4463118d40500001
4463118dc0700001
4463118e40900001
4463118ec0b00001
4463118f40d00001
4463118fc0f00001
4464119000000001
4464119080200001
4464119100400001
4464119180600001
4464119200800001
4464119280a00001
4464119300c00001
4464119380e00001
4465119440100001
44651194c0300001
4465119540500001
44651195c0700001
4465119640900001
44651196c0b00001
4465119740d00001
44651197c0f00001
4466119800000001
4466119880200001
4466119900400001
4466119980600001
4466119a00800001
4466119a80a00001
4466119b00c00001
4466119b80e00001
4467119c40100001
4467119cc0300001
4467119d40500001
4467119dc0700001
4467119e40900001
4467119ec0b00001
4467119f40d00001
4467119fc0f00001
446811a000000001
446811a080200001
446811a100400001
446811a180600001
446811a200800001
446811a280a00001
446811a300c00001
446811a380e00001
446911a440100001
446911a4c0300001
446911a540500001
446911a5c0700001
446911a640900001
446911a6c0b00001
446911a740d00001
446911a7c0f00001
446a11a800000001
446a11a880200001
446a11a900400001
446a11a980600001
446a11aa00800001
446a11aa80a00001
446a11ab00c00001
446a11ab80e00001
446b11ac40100001
446b11acc0300001
446b11ad40500001
446b11adc0700001
446b11ae40900001
446b11aec0b00001
446b11af40d00001
446b11afc0f00001
446c11b000000001
446c11b080200001
446c11b100400001
446c11b180600001
446c11b200800001
446c11b280a00001
446c11b300c00001
446c11b380e00001
446d11b440100001
446d11b4c0300001
446d11b540500001
446d11b5c0700001
446d11b640900001
446d11b6c0b00001
446d11b740d00001
446d11b7c0f00001
446e11b800000001
446e11b880200001
446e11b900400001
446e11b980600001
446e11ba00800001
446e11ba80a00001
446e11bb00c00001
446e11bb80e00001
446f11bc40100001
446f11bcc0300001
446f11bd40500001
446f11bdc0700001
446f11be40900001
446f11bec0b00001
446f11bf40d00001
446f11bfc0f00001
447011c000000001
447011c080200001
447011c100400001
447011c180600001
447011c200800001
447011c280a00001
447011c300c00001
447011c380e00001
447111c440100001
447111c4c0300001
447111c540500001
447111c5c0700001
447111c640900001
447111c6c0b00001
447111c740d00001
447111c7c0f00001
447211c800000001
447211c880200001
447211c900400001
447211c980600001
447211ca00800001
447211ca80a00001
447211cb00c00001
447211cb80e00001
447311cc40100001
447311ccc0300001
447311cd40500001
447311cdc0700001
447311ce40900001
447311cec0b00001
447311cf40d00001
447311cfc0f00001
447511d4ca364010
447511d5274e8014
447611da1485c004
447511da99aec032
447711dde5794001
447711df1cc74002
447811e4d642c039
447911e5a5714021
447a11eb10cd4026
447a11eb95e58002
447b11ec641c000d
447b11ed9c690009
447b11ef55dd8022
447c11f221914025
447d11f5b66ec006
447d11f74fd78010
447f11fc1c0a800f
447f11fdd87ec024
4483120d976d8020
4483120faaec4008
44841211c177001c
448512146f20c015
44851217d3fe8028
44861218972cc01d
4487121c0503800a
448812217760800c
4488122386e4000b
448912273dd48016
448a122b6fe3001e
448a122ba4ea4006
448b122ce640801d
448b122e3a8f4004
448b122ef6c20013
448c123041120008
448c1231fe810007
448c1233e2fac00a
44b012c000000001
44b012c080200001
44b012c100400001
44b012c180600001
44b012c200800001
44b012c280a00001
44b012c300c00001
44b012c380e00001
44b112c440100001
44b112c4c0300001
44b112c540500001
44b112c5c0700001
44b112c640900001
44b112c6c0b00001
44b112c740d00001
44b112c7c0f00001
44b212c800000001
44b212c880200001
44b212c900400001
44b212c980600001
44b212ca00800001
44b212ca80a00001
44b212cb00c00001
44b212cb80e00001
44b312cc40100001
44b312ccc0300001
44b312cd40500001
44b312cdc0700001
44b312ce40900001
44b312cec0b00001
44b312cf40d00001
44b312cfc0f00001
44b412d000000001
44b412d080200001
44b412d100400001
44b412d180600001
44b412d200800001
44b412d280a00001
44b412d300c00001
44b412d380e00001
44b512d440100001
44b512d4c0300001
44b512d540500001
44b512d5c0700001
44b512d640900001
44b512d6c0b00001
44b512d740d00001
44b512d7c0f00001
44b612d800000001
44b612d880200001
44b612d900400001
44b612d980600001
44b612da00800001
44b612da80a00001
44b612db00c00001
44b612db80e00001
44b712dc40100001
44b712dcc0300001
44b712dd40500001
44b712ddc0700001
44b712de40900001
44b712dec0b00001
44b712df40d00001
44b712dfc0f00001
44b812e000000001
44b812e080200001
44b812e100400001
44b812e180600001
44b812e200800001
44b812e280a00001
44b812e300c00001
44b812e380e00001
44b912e440100001
44b912e4c0300001
44b912e540500001
44b912e5c0700001
44b912e640900001
44b912e6c0b00001
44b912e740d00001
44b912e7c0f00001
44bb12ec40180021
44bb12ee719fc00f
44bc12f004054012
44bc12f0f43d0001
44bc12f331cd4005
44bd12f58165c017
44bd12f5d1760008
44bf12fc5a17c006
44bf12ff29cd400d
44c113052a4cc00a
44c3130fc8fac024
44c41311bf784023
44c5131489264011
44c51314c6324004
883420d000000001
883420d080200001
883420d100400001
883420d180600001
883420d200800001
883420d280a00001
883420d300c00001
883420d380e00001
883520d440100001
883520d4c0300001
883520d540500001
883520d5c0700001
883520d640900001
883520d6c0b00001
883520d740d00001
883520d7c0f00001
883620d800000001
883620d880200001
883620d900400001
883620d980600001
883620da00800001
883620da80a00001
883620db00c00001
883620db80e00001
883720dc40100001
883720dcc0300001
883720dd40500001
883720ddc0700001
883720de40900001
883720dec0b00001
883720df40d00001
883720dfc0f00001
883820e000000001
883820e080200001
883820e100400001
883820e180600001
883820e200800001
883820e280a00001
883820e300c00001
883820e380e00001
883920e440100001
883920e4c0300001
883920e540500001
883920e5c0700001
883920e640900001
883920e6c0b00001
883920e740d00001
883920e7c0f00001
883a20e800000001
883a20e880200001
883a20e900400001
883a20e980600001
883a20ea00800001
883a20ea80a00001
883a20eb00c00001
883a20eb80e00001
883b20ec40100001
883b20ecc0300001
883b20ed40500001
883b20edc0700001
883b20ee40900001
883b20eec0b00001
883b20ef40d00001
883b20efc0f00001
883c20f000000001
883c20f080200001
883c20f100400001
883c20f180600001
883c20f200800001
883c20f280a00001
883c20f300c00001
883c20f380e00001
883d20f440100001
883d20f4c0300001
883d20f540500001
883d20f5c0700001
883d20f640900001
883d20f6c0b00001
883d20f740d00001
883d20f7c0f00001
883e20f800000001
883e20f880200001
883e20f900400001
883e20f980600001
883e20fa00800001
883e20fa80a00001
883e20fb00c00001
883e20fb80e00001
883f20fc40100001
883f20fcc0300001
883f20fd40500001
883f20fdc0700001
883f20fe40900001
883f20fec0b00001
883f20ff40d00001
883f20ffc0f00001
8840210000000001
8840210080200001
8840210100400001
8840210180600001
8840210200800001
8840210280a00001
8840210300c00001
8840210380e00001
8841210440100001
88412104c0300001
8841210540500001
88412105c0700001
8841210640900001
88412106c0b00001
8841210740d00001
88412107c0f00001
8842210800000001
8842210880200001
8842210900400001
8842210980600001
8842210a00800001
8842210a80a00001
8842210b00c00001
8842210b80e00001
8843210c40100001
8843210cc0300001
8843210d40500001
8843210dc0700001
8843210e40900001
8843210ec0b00001
8843210f40d00001
8843210fc0f00001
8844211000000001
8844211080200001
8844211100400001
8844211180600001
8844211200800001
8844211280a00001
8844211300c00001
8844211380e00001
8845211440100001
88452114c0300001
8845211540500001
88452115c0700001
8845211640900001
88452116c0b00001
8845211740d00001
88452117c0f00001
8846211800000001
8846211880200001
8846211900400001
8846211980600001
8846211a00800001
8846211a80a00001
8846211b00c00001
8846211b80e00001
8847211c40100001
8847211cc0300001
8847211d40500001
8847211dc0700001
8847211e40900001
8847211ec0b00001
8847211f40d00001
8847211fc0f00001
8848212000000001
8848212080200001
8848212100400001
8848212180600001
8848212200800001
8848212280a00001
8848212300c00001
8848212380e00001
8849212440100001
88492124c0300001
8849212540500001
88492125c0700001
8849212640900001
88492126c0b00001
8849212740d00001
88492127c0f00001
884a212800000001
884a212880200001
884a212900400001
884a212980600001
884a212a00800001
884a212a80a00001
884a212b00c00001
884a212b80e00001
884b212c40100001
884b212cc0300001
884b212d40500001
884b212dc0700001
884b212e40900001
884b212ec0b00001
884b212f40d00001
884b212fc0f00001
884c213000000001
884c213080200001
884c213100400001
884c213180600001
884c213200800001
884c213280a00001
884c213300c00001
884c213380e00001
884d213440100001
884d2134c0300001
884d213540500001
884d2135c0700001
884d213640900001
884d2136c0b00001
884d213740d00001
884d2137c0f00001
884e213800000001
884e213880200001
884e213900400001
884e213980600001
884e213a00800001
884e213a80a00001
884e213b00c00001
884e213b80e00001
884f213c40100001
884f213cc0300001
884f213d40500001
884f213dc0700001
884f213e40900001
884f213ec0b00001
884f213f40d00001
884f213fc0f00001
8850214000000001
8850214080200001
8850214100400001
8850214180600001
8850214200800001
8850214280a00001
8850214300c00001
8850214380e00001
8851214440100001
88512144c0300001
8851214540500001
88512145c0700001
8851214640900001
88512146c0b00001
8851214740d00001
88512147c0f00001
8852214800000001
8852214880200001
8852214900400001
8852214980600001
8852214a00800001
8852214a80a00001
8852214b00c00001
8852214b80e00001
8853214c40100001
8853214cc0300001
8853214d40500001
8853214dc0700001
8853214e40900001
8853214ec0b00001
8853214f40d00001
8853214fc0f00001
8854215000000001
8854215080200001
8854215100400001
8854215180600001
8854215200800001
8854215280a00001
8854215300c00001
8854215380e00001
8855215440100001
88552154c0300001
8855215540500001
88552155c0700001
8855215640900001
88552156c0b00001
8855215740d00001
88552157c0f00001
8856215800000001
8856215880200001
8856215900400001
8856215980600001
8856215a00800001
8856215a80a00001
8856215b00c00001
8856215b80e00001
8857215c40100001
8857215cc0300001
8857215d40500001
8857215dc0700001
8857215e40900001
8857215ec0b00001
8857215f40d00001
8857215fc0f00001
8858216000000001
8858216080200001
8858216100400001
8858216180600001
8858216200800001
8858216280a00001
8858216300c00001
8858216380e00001
8859216440100001
88592164c0300001
8859216540500001
88592165c0700001
8859216640900001
88592166c0b00001
8859216740d00001
88592167c0f00001
885a216800000001
885a216880200001
885a216900400001
885a216980600001
885a216a00800001
885a216a80a00001
885a216b00c00001
885a216b80e00001
885b216c40100001
885b216cc0300001
885b216d40500001
885b216dc0700001
885b216e40900001
885b216ec0b00001
885b216f40d00001
885b216fc0f00001
885e21798764400b
885e217b82e84020
88602181a46fc01c
8860218288a40009
886021830fc9c019
88622189c875800f
8862218adbb74003
8862218bdefec01e
88642191946b401a
88642192acaf0011
88642193cefd0027
8867219d4f5a801c
886821a18d67c013
886821a281a44011
886b21ad645fc01c
886b21adc7720002
886b21b1084a8029
886d21b5585a0011
886e21b903454013
886f21bd56568005
886e21bdb772c017
886f21bf90e7c010
887121c5e178c003
887121c65b9f4023
887221c88728801c
887221c9b5710010
887221cacfbc4023
887421d19a6d001b
887321d38ce8401a
887421d3b6f14010
8898226000000001
8898226080200001
8898226100400001
8898226180600001
8898226200800001
8898226280a00001
8898226300c00001
8898226380e00001
8899226440100001
88992264c0300001
8899226540500001
88992265c0700001
8899226640900001
88992266c0b00001
8899226740d00001
88992267c0f00001
889a226800000001
889a226880200001
889a226900400001
889a226980600001
889a226a00800001
889a226a80a00001
889a226b00c00001
889a226b80e00001
889b226c40100001
889b226cc0300001
889b226d40500001
889b226dc0700001
889b226e40900001
889b226ec0b00001
889b226f40d00001
889b226fc0f00001
889c227000000001
889c227080200001
889c227100400001
889c227180600001
889c227200800001
889c227280a00001
889c227300c00001
889c227380e00001
889d227440100001
889d2274c0300001
889d227540500001
889d2275c0700001
889d227640900001
889d2276c0b00001
889d227740d00001
889d2277c0f00001
889e227800000001
889e227880200001
889e227900400001
889e227980600001
889e227a00800001
889e227a80a00001
889e227b00c00001
889e227b80e00001
889f227c40100001
889f227cc0300001
889f227d40500001
889f227dc0700001
889f227e40900001
889f227ec0b00001
889f227f40d00001
889f227fc0f00001
88a0228000000001
88a0228080200001
88a0228100400001
88a0228180600001
88a0228200800001
88a0228280a00001
88a0228300c00001
88a0228380e00001
88a1228440100001
88a12284c0300001
88a1228540500001
88a12285c0700001
88a1228640900001
88a12286c0b00001
88a1228740d00001
88a12287c0f00001
88a3228e90a48003
88a3228fdafc8019
88a422918e680013
88a4229385e4000c
88a6229a31914015
88a6229b28cd800f
88a7229f91e7000c
88a822a03b0f4003
88a822a0be308005
88a622a1bb768037
88a922a733d3c01d
88aa22a8bd32c00f
88aa22aa8aa4c00a
88aa22aaeabcc00a
88ab22ace539c003
88ab22ace93e0010
88ab22aec6ba0023
88ac22b20889001d
88ac22b3a8ec400a
88ac22b3b7f28014
88ad22b47f248014
88ad22b6fbc04007
88ad22b792e7c00e
cc1c307000000001
cc1c307080200001
cc1c307100400001
cc1c307180600001
cc1c307200800001
cc1c307280a00001
cc1c307300c00001
cc1c307380e00001
cc1d307440100001
cc1d3074c0300001
cc1d307540500001
cc1d3075c0700001
cc1d307640900001
cc1d3076c0b00001
cc1d307740d00001
cc1d3077c0f00001
cc1e307800000001
cc1e307880200001
cc1e307900400001
cc1e307980600001
cc1e307a00800001
cc1e307a80a00001
cc1e307b00c00001
cc1e307b80e00001
cc1f307c40100001
cc1f307cc0300001
cc1f307d40500001
cc1f307dc0700001
cc1f307e40900001
cc1f307ec0b00001
cc1f307f40d00001
cc1f307fc0f00001
cc20308000000001
cc20308080200001
cc20308100400001
cc20308180600001
cc20308200800001
cc20308280a00001
cc20308300c00001
cc20308380e00001
cc21308440100001
cc213084c0300001
cc21308540500001
cc213085c0700001
cc21308640900001
cc213086c0b00001
cc21308740d00001
cc213087c0f00001
cc22308800000001
cc22308880200001
cc22308900400001
cc22308980600001
cc22308a00800001
cc22308a80a00001
cc22308b00c00001
cc22308b80e00001
cc23308c40100001
cc23308cc0300001
cc23308d40500001
cc23308dc0700001
cc23308e40900001
cc23308ec0b00001
cc23308f40d00001
cc23308fc0f00001
cc24309000000001
cc24309080200001
cc24309100400001
cc24309180600001
cc24309200800001
cc24309280a00001
cc24309300c00001
cc24309380e00001
cc25309440100001
cc253094c0300001
cc25309540500001
cc253095c0700001
cc25309640900001
cc253096c0b00001
cc25309740d00001
cc253097c0f00001
cc26309800000001
cc26309880200001
cc26309900400001
cc26309980600001
cc26309a00800001
cc26309a80a00001
cc26309b00c00001
cc26309b80e00001
cc27309c40100001
cc27309cc0300001
cc27309d40500001
cc27309dc0700001
cc27309e40900001
cc27309ec0b00001
cc27309f40d00001
cc27309fc0f00001
cc2830a000000001
cc2830a080200001
cc2830a100400001
cc2830a180600001
cc2830a200800001
cc2830a280a00001
cc2830a300c00001
cc2830a380e00001
cc2930a440100001
cc2930a4c0300001
cc2930a540500001
cc2930a5c0700001
cc2930a640900001
cc2930a6c0b00001
cc2930a740d00001
cc2930a7c0f00001
cc2a30a800000001
cc2a30a880200001
cc2a30a900400001
cc2a30a980600001
cc2a30aa00800001
cc2a30aa80a00001
cc2a30ab00c00001
cc2a30ab80e00001
cc2b30ac40100001
cc2b30acc0300001
cc2b30ad40500001
cc2b30adc0700001
cc2b30ae40900001
cc2b30aec0b00001
cc2b30af40d00001
cc2b30afc0f00001
cc2c30b000000001
cc2c30b080200001
cc2c30b100400001
cc2c30b180600001
cc2c30b200800001
cc2c30b280a00001
cc2c30b300c00001
cc2c30b380e00001
cc2d30b440100001
cc2d30b4c0300001
cc2d30b540500001
cc2d30b5c0700001
cc2d30b640900001
cc2d30b6c0b00001
cc2d30b740d00001
cc2d30b7c0f00001
cc2e30b800000001
cc2e30b880200001
cc2e30b900400001
cc2e30b980600001
cc2e30ba00800001
cc2e30ba80a00001
cc2e30bb00c00001
cc2e30bb80e00001
cc2f30bc40100001
cc2f30bcc0300001
cc2f30bd40500001
cc2f30bdc0700001
cc2f30be40900001
cc2f30bec0b00001
cc2f30bf40d00001
cc2f30bfc0f00001
cc3030c000000001
cc3030c080200001
cc3030c100400001
cc3030c180600001
cc3030c200800001
cc3030c280a00001
cc3030c300c00001
cc3030c380e00001
cc3130c440100001
cc3130c4c0300001
cc3130c540500001
cc3130c5c0700001
cc3130c640900001
cc3130c6c0b00001
cc3130c740d00001
cc3130c7c0f00001
cc3230c800000001
cc3230c880200001
cc3230c900400001
cc3230c980600001
cc3230ca00800001
cc3230ca80a00001
cc3230cb00c00001
cc3230cb80e00001
cc3330cc40100001
cc3330ccc0300001
cc3330cd40500001
cc3330cdc0700001
cc3330ce40900001
cc3330cec0b00001
cc3330cf40d00001
cc3330cfc0f00001
cc3430d000000001
cc3430d080200001
cc3430d100400001
cc3430d180600001
cc3430d200800001
cc3430d280a00001
cc3430d300c00001
cc3430d380e00001
cc3530d440100001
cc3530d4c0300001
cc3530d540500001
cc3530d5c0700001
cc3530d640900001
cc3530d6c0b00001
cc3530d740d00001
cc3530d7c0f00001
cc3630d800000001
cc3630d880200001
cc3630d900400001
cc3630d980600001
cc3630da00800001
cc3630da80a00001
cc3630db00c00001
cc3630db80e00001
cc3730dc40100001
cc3730dcc0300001
cc3730dd40500001
cc3730ddc0700001
cc3730de40900001
cc3730dec0b00001
cc3730df40d00001
cc3730dfc0f00001
cc3830e000000001
cc3830e080200001
cc3830e100400001
cc3830e180600001
cc3830e200800001
cc3830e280a00001
cc3830e300c00001
cc3830e380e00001
cc3930e440100001
cc3930e4c0300001
cc3930e540500001
cc3930e5c0700001
cc3930e640900001
cc3930e6c0b00001
cc3930e740d00001
cc3930e7c0f00001
cc3a30e800000001
cc3a30e880200001
cc3a30e900400001
cc3a30e980600001
cc3a30ea00800001
cc3a30ea80a00001
cc3a30eb00c00001
cc3a30eb80e00001
cc3b30ec40100001
cc3b30ecc0300001
cc3b30ed40500001
cc3b30edc0700001
cc3b30ee40900001
cc3b30eec0b00001
cc3b30ef40d00001
cc3b30efc0f00001
cc3c30f000000001
cc3c30f080200001
cc3c30f100400001
cc3c30f180600001
cc3c30f200800001
cc3c30f280a00001
cc3c30f300c00001
cc3c30f380e00001
cc3d30f440100001
cc3d30f4c0300001
cc3d30f540500001
cc3d30f5c0700001
cc3d30f640900001
cc3d30f6c0b00001
cc3d30f740d00001
cc3d30f7c0f00001
cc3e30f800000001
cc3e30f880200001
cc3e30f900400001
cc3e30f980600001
cc3e30fa00800001
cc3e30fa80a00001
cc3e30fb00c00001
cc3e30fb80e00001
cc3f30fc40100001
cc3f30fcc0300001
cc3f30fd40500001
cc3f30fdc0700001
cc3f30fe40900001
cc3f30fec0b00001
cc3f30ff40d00001
cc3f30ffc0f00001
cc40310000000001
cc40310080200001
cc40310100400001
cc40310180600001
cc40310200800001
cc40310280a00001
cc40310300c00001
cc40310380e00001
cc41310440100001
cc413104c0300001
cc41310540500001
cc413105c0700001
cc41310640900001
cc413106c0b00001
cc41310740d00001
cc413107c0f00001
cc42310800000001
cc42310880200001
cc42310900400001
cc42310980600001
cc42310a00800001
cc42310a80a00001
cc42310b00c00001
cc42310b80e00001
cc43310c40100001
cc43310cc0300001
cc43310d40500001
cc43310dc0700001
cc43310e40900001
cc43310ec0b00001
cc43310f40d00001
cc43310fc0f00001
cc4531159b6f8024
cc4531161d90c027
cc453116f9c1000c
cc47311dcb7a001e
cc47311efec6401c
cc483122aeb10017
cc4831231bcc0016
cc4931251d474001
cc4c31300404c010
cc4c3131ed844025
cc4c31347c25c021
cc4d313674a14012
cc5031400f06400b
cc5031415f5cc015
cc52314ad3b7800c
cc53314cc1324009
cc53314e2b92c021
cc54315080254016
cc54315340d94026
cc56315c3c188035
cc56315d3c5f004c
cc57315fd9fac013
cc583160ef42001a
cc59316588640009
cc593166e8c0c01c
cc59316937558024
cc5a3169db784007
cc5b316e4295c016
cc5b316f81e60018
cc5c31705e17c002
cc5c3171b875c020
cc5b3173bcf4401f
cc80320000000001
cc80320080200001
cc80320100400001
cc80320180600001
cc80320200800001
cc80320280a00001
cc80320300c00001
cc80320380e00001
cc81320440100001
cc813204c0300001
cc81320540500001
cc813205c0700001
cc81320640900001
cc813206c0b00001
cc81320740d00001
cc813207c0f00001
cc82320800000001
cc82320880200001
cc82320900400001
cc82320980600001
cc82320a00800001
cc82320a80a00001
cc82320b00c00001
cc82320b80e00001
cc83320c40100001
cc83320cc0300001
cc83320d40500001
cc83320dc0700001
cc83320e40900001
cc83320ec0b00001
cc83320f40d00001
cc83320fc0f00001
cc84321000000001
cc84321080200001
cc84321100400001
cc84321180600001
cc84321200800001
cc84321280a00001
cc84321300c00001
cc84321380e00001
cc85321440100001
cc853214c0300001
cc85321540500001
cc853215c0700001
cc85321640900001
cc853216c0b00001
cc85321740d00001
cc853217c0f00001
cc86321800000001
cc86321880200001
cc86321900400001
cc86321980600001
cc86321a00800001
cc86321a80a00001
cc86321b00c00001
cc86321b80e00001
cc87321c40100001
cc87321cc0300001
cc87321d40500001
cc87321dc0700001
cc87321e40900001
cc87321ec0b00001
cc87321f40d00001
cc87321fc0f00001
cc88322000000001
cc88322080200001
cc88322100400001
cc88322180600001
cc88322200800001
cc88322280a00001
cc88322300c00001
cc88322380e00001
cc89322440100001
cc893224c0300001
cc89322540500001
cc893225c0700001
cc89322640900001
cc893226c0b00001
cc89322740d00001
cc893227c0f00001
cc8c323269a1001c
cc8c3232b8b0800b
cc8c3232f8be8003
cc8d3234eb3f4013
cc8d3235b774801c
cc8d3235e1808022
cc8e323afcc7c024
cc8f323d194ac013
cc8f323ed5ba0014
cc9032415e5ec01e
cc9032427da44015
cc913246b5aec007
cc923248ff41c009
cc92324a2e8d8009
cc90324a3a9dc048
cc93324cd83cc01c
cc93324e0f87c011
