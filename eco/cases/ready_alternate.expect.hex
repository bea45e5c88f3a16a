// made by: python3 eco/gen_stream_cases.py
// run ready_alternate: stream words, each channel in its own order
000000000000086e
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
0083020c61188002
0083020e9eab4010
0083020fb5f20014
008502145417800b
00850215b9728012
0086021a88ab0025
0087021d946ec028
008802212f4f8010
0088022318cc801b
00890224942c401e
0089022551548002
00890225bf714007
008b022c120b801d
008c0231ba6f4004
008c0232cbb3c005
008c0233c6f98021
008d0236e5c0401d
008e0239a3720026
008e023a2d8d0008
008e023bb8ef4006
00900241e5814021
0090024233968028
00900242f2c24018
0091024409034005
00910245986f0025
009102474dd3c003
009202482d110018
0093024f1bc9800c
0093024fdaf74004
009402505f1cc015
00940250ba374024
00960258d53a8016
0096025a9bae8020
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
00d2034800000001
00d2034880200001
00d2034900400001
00d2034980600001
00d2034a00800001
00d2034a80a00001
00d2034b00c00001
00d2034b80e00001
00d3034c40100001
00d3034cc0300001
00d3034d40500001
00d3034dc0700001
00d3034e40900001
00d3034ec0b00001
00d3034f40d00001
00d3034fc0f00001
00d4035000000001
00d4035080200001
00d4035100400001
00d4035180600001
00d4035200800001
00d4035280a00001
00d4035300c00001
00d4035380e00001
00d5035440100001
00d50354c0300001
00d5035540500001
00d50355c0700001
00d5035640900001
00d50356c0b00001
00d5035740d00001
00d50357c0f00001
00d6035800000001
00d6035880200001
00d6035900400001
00d6035980600001
00d6035a00800001
00d6035a80a00001
00d6035b00c00001
00d6035b80e00001
00d7035c40100001
00d7035cc0300001
00d7035d40500001
00d7035dc0700001
00d7035e40900001
00d7035ec0b00001
00d7035f40d00001
00d7035fc0f00001
00d8036000000001
00d8036080200001
00d8036100400001
00d8036180600001
00d8036200800001
00d8036280a00001
00d8036300c00001
00d8036380e00001
00d9036440100001
00d90364c0300001
00d9036540500001
00d90365c0700001
00d9036640900001
00d90366c0b00001
00d9036740d00001
00d90367c0f00001
00da036800000001
00da036880200001
00da036900400001
00da036980600001
00da036a00800001
00da036a80a00001
00da036b00c00001
00da036b80e00001
00db036c40100001
00db036cc0300001
00db036d40500001
00db036dc0700001
00db036e40900001
00db036ec0b00001
00db036f40d00001
00db036fc0f00001
00dc037000000001
00dc037080200001
00dc037100400001
00dc037180600001
00dc037200800001
00dc037280a00001
00dc037300c00001
00dc037380e00001
00dd037440100001
00dd0374c0300001
00dd037540500001
00dd0375c0700001
00dd037640900001
00dd0376c0b00001
00dd037740d00001
00dd0377c0f00001
00de037800000001
00de037880200001
00de037900400001
00de037980600001
00de037a00800001
00de037a80a00001
00de037b00c00001
00de037b80e00001
00df037c40100001
00df037cc0300001
00df037d40500001
00df037dc0700001
00df037e40900001
00df037ec0b00001
00df037f40d00001
00df037fc0f00001
00e0038000000001
00e0038080200001
00e0038100400001
00e0038180600001
00e0038200800001
00e0038280a00001
00e0038300c00001
00e0038380e00001
00e1038440100001
00e10384c0300001
00e1038540500001
00e10385c0700001
00e1038640900001
00e10386c0b00001
00e1038740d00001
00e10387c0f00001
00e2038800000001
00e2038880200001
00e2038900400001
00e2038980600001
00e2038a00800001
00e2038a80a00001
00e2038b00c00001
00e2038b80e00001
00e3038c40100001
00e3038cc0300001
00e3038d40500001
00e3038dc0700001
00e3038e40900001
00e3038ec0b00001
00e3038f40d00001
00e3038fc0f00001
00e4039000000001
00e4039080200001
00e4039100400001
00e4039180600001
00e4039200800001
00e4039280a00001
00e4039300c00001
00e4039380e00001
00e5039440100001
00e50394c0300001
00e5039540500001
00e50395c0700001
00e5039640900001
00e50396c0b00001
00e5039740d00001
00e50397c0f00001
00e7039c701dc008
00e7039d3852c014
00e7039e8da34001
00e803a20b874013
00e803a305c14001
00e803a37ddf8002
00e903a58a69801d
00e903a70eca001b
00ea03a900488023
00ea03aa9eaf001f
00eb03ae5e9b000f
00eb03af59d74005
00ec03b0bd36801e
00ec03b24895400e
00ed03b6fec14008
00ed03b79ee94008
00ee03b85116800a
00ee03b9b2704010
00f003c0591d001c
00f003c2b7af8008
00f103c519484009
00f103c71dc80004
00f203ca4294000f
00f103cb50dc803b
00f503d6a6aac006
00f703dd5958800a
00f903e690a6400a
00f903e6e5be4015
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
446b11ae63a0401f
446b11af23cdc015
446d11b45a1dc01e
446c11b63397802e
446e11b94a5b0023
446e11ba2f8c8004
446e11bba0ebc010
446f11bdd0744002
446f11be78a70025
446f11bfbef38011
447011c355de0024
447111c5615fc01f
447211c8a530801e
447111ca2e980034
447211cc49198025
447311cfc3f3800c
447411d0af2e000a
447511d4f145c027
447511d521484001
447511d762dcc012
447711dee4bfc01c
447711df13cbc01d
447711df7be80026
447811e1966c801d
447a11e97160c013
447a11e9e6798001
447a11ea6da44025
447c11f0120a4018
447c11f220888003
447d11f4721e8009
447d11f6eec3c022
447e11f8c5350010
447e11f8d739c011
447e11fad2b94014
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
44ba12e800000001
44ba12e880200001
44ba12e900400001
44ba12e980600001
44ba12ea00800001
44ba12ea80a00001
44ba12eb00c00001
44ba12eb80e00001
44bb12ec40100001
44bb12ecc0300001
44bb12ed40500001
44bb12edc0700001
44bb12ee40900001
44bb12eec0b00001
44bb12ef40d00001
44bb12efc0f00001
44bc12f000000001
44bc12f080200001
44bc12f100400001
44bc12f180600001
44bc12f200800001
44bc12f280a00001
44bc12f300c00001
44bc12f380e00001
44bd12f440100001
44bd12f4c0300001
44bd12f540500001
44bd12f5c0700001
44bd12f640900001
44bd12f6c0b00001
44bd12f740d00001
44bd12f7c0f00001
44be12f800000001
44be12f880200001
44be12f900400001
44be12f980600001
44be12fa00800001
44be12fa80a00001
44be12fb00c00001
44be12fb80e00001
44bf12fc40100001
44bf12fcc0300001
44bf12fd40500001
44bf12fdc0700001
44bf12fe40900001
44bf12fec0b00001
44bf12ff40d00001
44bf12ffc0f00001
44c0130000000001
44c0130080200001
44c0130100400001
44c0130180600001
44c0130200800001
44c0130280a00001
44c0130300c00001
44c0130380e00001
44c1130440100001
44c11304c0300001
44c1130540500001
44c11305c0700001
44c1130640900001
44c11306c0b00001
44c1130740d00001
44c11307c0f00001
44c2130800000001
44c2130880200001
44c2130900400001
44c2130980600001
44c2130a00800001
44c2130a80a00001
44c2130b00c00001
44c2130b80e00001
44c3130c40100001
44c3130cc0300001
44c3130d40500001
44c3130dc0700001
44c3130e40900001
44c3130ec0b00001
44c3130f40d00001
44c3130fc0f00001
44c4131000000001
44c4131080200001
44c4131100400001
44c4131180600001
44c4131200800001
44c4131280a00001
44c4131300c00001
44c4131380e00001
44c5131440100001
44c51314c0300001
44c5131540500001
44c51315c0700001
44c5131640900001
44c51316c0b00001
44c5131740d00001
44c51317c0f00001
44c6131800000001
44c6131880200001
44c6131900400001
44c6131980600001
44c6131a00800001
44c6131a80a00001
44c6131b00c00001
44c6131b80e00001
44c7131c40100001
44c7131cc0300001
44c7131d40500001
44c7131dc0700001
44c7131e40900001
44c7131ec0b00001
44c7131f40d00001
44c7131fc0f00001
44c8132000000001
44c8132080200001
44c8132100400001
44c8132180600001
44c8132200800001
44c8132280a00001
44c8132300c00001
44c8132380e00001
44c9132440100001
44c91324c0300001
44c9132540500001
44c91325c0700001
44c9132640900001
44c91326c0b00001
44c9132740d00001
44c91327c0f00001
44ca132800000001
44ca132880200001
44ca132900400001
44ca132980600001
44ca132a00800001
44ca132a80a00001
44ca132b00c00001
44ca132b80e00001
44cb132c40100001
44cb132cc0300001
44cb132d40500001
44cb132dc0700001
44cb132e40900001
44cb132ec0b00001
44cb132f40d00001
44cb132fc0f00001
44cc133000000001
44cc133080200001
44cc133100400001
44cc133180600001
44cc133200800001
44cc133280a00001
44cc133300c00001
44cc133380e00001
44cd133440100001
44cd1334c0300001
44cd133540500001
44cd1335c0700001
44cd133640900001
44cd1336c0b00001
44cd133740d00001
44cd1337c0f00001
44cf133e91a7400d
44d01340922b401c
44d013419d6f0020
44d113443a0ec002
44d1134721cc0010
44d2134a559e8026
44d2134c1e104030
44d3134de07d8017
44d6135b78e60021
44d7135c9d2bc013
44d7135f58dbc018
44d81362cfbd0026
44d81363ccf90019
44d81364d73b001b
44d9136799ef8026
44da1368120bc01e
44db136d174f8028
44db136da9738026
44db136f1fca000a
44de1378d53bc01b
44df137f13cc001e
44df138263a9c04a
44e113861a8b0013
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
8853214e52948001
8853214e95a8800e
8853214ea4aec018
885421507b284027
885421522b8fc015
88542153a9ee0010
8856215942518005
8856215a0d848006
8857215c15074009
8857215db075c028
8857215f6fe38020
88582160431a4027
88582162e9c1c01f
88582163d2fa0017
885a21694453c00c
885a2169c173400d
885a216ae5bcc00f
885b216fadf48026
885c2171bd708006
885d21744919801e
885c217789e64015
885e2179ac74c028
885f217e1e8a000b
885f217f3fd3000e
885f217f89e64011
88602182ecbf4012
886121857a640017
88612185926b001b
88602187d4fd4035
88622189c87a0021
8862218adbbec021
8863218d4b584017
88642190711d4005
88642190cb3bc025
8864219307c60012
886521979aeb0013
8866219a669bc00a
8866219bcff9c019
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
88a2228800000001
88a2228880200001
88a2228900400001
88a2228980600001
88a2228a00800001
88a2228a80a00001
88a2228b00c00001
88a2228b80e00001
88a3228c40100001
88a3228cc0300001
88a3228d40500001
88a3228dc0700001
88a3228e40900001
88a3228ec0b00001
88a3228f40d00001
88a3228fc0f00001
88a4229000000001
88a4229080200001
88a4229100400001
88a4229180600001
88a4229200800001
88a4229280a00001
88a4229300c00001
88a4229380e00001
88a5229440100001
88a52294c0300001
88a5229540500001
88a52295c0700001
88a5229640900001
88a52296c0b00001
88a5229740d00001
88a52297c0f00001
88a6229800000001
88a6229880200001
88a6229900400001
88a6229980600001
88a6229a00800001
88a6229a80a00001
88a6229b00c00001
88a6229b80e00001
88a7229c40100001
88a7229cc0300001
88a7229d40500001
88a7229dc0700001
88a7229e40900001
88a7229ec0b00001
88a7229f40d00001
88a7229fc0f00001
88a822a000000001
88a822a080200001
88a822a100400001
88a822a180600001
88a822a200800001
88a822a280a00001
88a822a300c00001
88a822a380e00001
88a922a440100001
88a922a4c0300001
88a922a540500001
88a922a5c0700001
88a922a640900001
88a922a6c0b00001
88a922a740d00001
88a922a7c0f00001
88aa22a800000001
88aa22a880200001
88aa22a900400001
88aa22a980600001
88aa22aa00800001
88aa22aa80a00001
88aa22ab00c00001
88aa22ab80e00001
88ab22ac40100001
88ab22acc0300001
88ab22ad40500001
88ab22adc0700001
88ab22ae40900001
88ab22aec0b00001
88ab22af40d00001
88ab22afc0f00001
88ac22b000000001
88ac22b080200001
88ac22b100400001
88ac22b180600001
88ac22b200800001
88ac22b280a00001
88ac22b300c00001
88ac22b380e00001
88ad22b440100001
88ad22b4c0300001
88ad22b540500001
88ad22b5c0700001
88ad22b640900001
88ad22b6c0b00001
88ad22b740d00001
88ad22b7c0f00001
88ae22b800000001
88ae22b880200001
88ae22b900400001
88ae22b980600001
88ae22ba00800001
88ae22ba80a00001
88ae22bb00c00001
88ae22bb80e00001
88af22bc40100001
88af22bcc0300001
88af22bd40500001
88af22bdc0700001
88af22be40900001
88af22bec0b00001
88af22bf40d00001
88af22bfc0f00001
88b022c000000001
88b022c080200001
88b022c100400001
88b022c180600001
88b022c200800001
88b022c280a00001
88b022c300c00001
88b022c380e00001
88b122c440100001
88b122c4c0300001
88b122c540500001
88b122c5c0700001
88b122c640900001
88b122c6c0b00001
88b122c740d00001
88b122c7c0f00001
88b222c800000001
88b222c880200001
88b222c900400001
88b222c980600001
88b222ca00800001
88b222ca80a00001
88b222cb00c00001
88b222cb80e00001
88b322cc40100001
88b322ccc0300001
88b322cd40500001
88b322cdc0700001
88b322ce40900001
88b322cec0b00001
88b322cf40d00001
88b322cfc0f00001
88b422d000000001
88b422d080200001
88b422d100400001
88b422d180600001
88b422d200800001
88b422d280a00001
88b422d300c00001
88b422d380e00001
88b522d440100001
88b522d4c0300001
88b522d540500001
88b522d5c0700001
88b522d640900001
88b522d6c0b00001
88b522d740d00001
88b522d7c0f00001
88b822e0491a4021
88b822e1294f8016
88bb22ee3e980023
88bb22eee0bb000d
88bd22f49e294008
88bd22f660a00021
88bf22fe8aa6c012
88bf22ff45d2c007
88bf23021090403f
88c02302f2c54024
88c123042c138023
88c12305be75c01a
88c12306beb80023
88c62318300dc008
88c6231ae8c0801b
88c6231ba7eb0006
88c7231f8ae5c00e
88c92324711cc003
88c92324fb47c025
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
cc3b30ec6a21001b
cc3b30ed29520020
cc3c30f10242c00a
cc3c30f22a8ac002
cc3d30f5535cc021
cc3f30fe3a93c016
cc3f30ffabebc005
cc403100ad308016
cc413104fb488028
cc4031052c578034
cc413106779e8004
cc4231084f1d8028
cc4231099b6b4013
cc42310bd6ff0027
cc43310edebb000f
cc43310f59d9400d
cc453115f07d8007
cc46311878228013
cc46311af7c78028
cc4831214250c002
cc47312282ad8047
cc47312335d7002a
cc493124c2324008
cc493127a1ed0014
cc4a31290b4ac021
cc4a31294c56400e
cc4a3129d67dc022
cc4b312cce394018
cc4b312f39d0800a
cc4e3138f5458022
cc4e313ad9b6c003
cc4e313b2bcac001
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
cc8a322800000001
cc8a322880200001
cc8a322900400001
cc8a322980600001
cc8a322a00800001
cc8a322a80a00001
cc8a322b00c00001
cc8a322b80e00001
cc8b322c40100001
cc8b322cc0300001
cc8b322d40500001
cc8b322dc0700001
cc8b322e40900001
cc8b322ec0b00001
cc8b322f40d00001
cc8b322fc0f00001
cc8c323000000001
cc8c323080200001
cc8c323100400001
cc8c323180600001
cc8c323200800001
cc8c323280a00001
cc8c323300c00001
cc8c323380e00001
cc8d323440100001
cc8d3234c0300001
cc8d323540500001
cc8d3235c0700001
cc8d323640900001
cc8d3236c0b00001
cc8d323740d00001
cc8d3237c0f00001
cc8e323800000001
cc8e323880200001
cc8e323900400001
cc8e323980600001
cc8e323a00800001
cc8e323a80a00001
cc8e323b00c00001
cc8e323b80e00001
cc8f323c40100001
cc8f323cc0300001
cc8f323d40500001
cc8f323dc0700001
cc8f323e40900001
cc8f323ec0b00001
cc8f323f40d00001
cc8f323fc0f00001
cc90324000000001
cc90324080200001
cc90324100400001
cc90324180600001
cc90324200800001
cc90324280a00001
cc90324300c00001
cc90324380e00001
cc91324440100001
cc913244c0300001
cc91324540500001
cc913245c0700001
cc91324640900001
cc913246c0b00001
cc91324740d00001
cc913247c0f00001
cc92324800000001
cc92324880200001
cc92324900400001
cc92324980600001
cc92324a00800001
cc92324a80a00001
cc92324b00c00001
cc92324b80e00001
cc93324c40100001
cc93324cc0300001
cc93324d40500001
cc93324dc0700001
cc93324e40900001
cc93324ec0b00001
cc93324f40d00001
cc93324fc0f00001
cc94325000000001
cc94325080200001
cc94325100400001
cc94325180600001
cc94325200800001
cc94325280a00001
cc94325300c00001
cc94325380e00001
cc95325440100001
cc953254c0300001
cc95325540500001
cc953255c0700001
cc95325640900001
cc953256c0b00001
cc95325740d00001
cc953257c0f00001
cc96325800000001
cc96325880200001
cc96325900400001
cc96325980600001
cc96325a00800001
cc96325a80a00001
cc96325b00c00001
cc96325b80e00001
cc97325c40100001
cc97325cc0300001
cc97325d40500001
cc97325dc0700001
cc97325e40900001
cc97325ec0b00001
cc97325f40d00001
cc97325fc0f00001
cc98326000000001
cc98326080200001
cc98326100400001
cc98326180600001
cc98326200800001
cc98326280a00001
cc98326300c00001
cc98326380e00001
cc99326440100001
cc993264c0300001
cc99326540500001
cc993265c0700001
cc99326640900001
cc993266c0b00001
cc99326740d00001
cc993267c0f00001
cc9a326800000001
cc9a326880200001
cc9a326900400001
cc9a326980600001
cc9a326a00800001
cc9a326a80a00001
cc9a326b00c00001
cc9a326b80e00001
cc9b326c40100001
cc9b326cc0300001
cc9b326d40500001
cc9b326dc0700001
cc9b326e40900001
cc9b326ec0b00001
cc9b326f40d00001
cc9b326fc0f00001
cc9c327000000001
cc9c327080200001
cc9c327100400001
cc9c327180600001
cc9c327200800001
cc9c327280a00001
cc9c327300c00001
cc9c327380e00001
cc9d327440100001
cc9d3274c0300001
cc9d327540500001
cc9d3275c0700001
cc9d327640900001
cc9d3276c0b00001
cc9d327740d00001
cc9d3277c0f00001
cc9f327cf0448023
cca0328289a6c013
cca0328350da0019
cca13285856b0028
cca13286e4bd8013
cca2328a4493800b
cca4329243910002
cca432929aa7c006
cca4329333cd8004
cca53295c473400a
cca532977be2400f
cca7329cb330000e
cca7329fa1f00020
cca832a12d4d800a
cca832a1e67e4014
cca932a4ea434024
cca932a5c8720001
cca932a6e2b90003
ccaa32a97f690026
ccac32b17b66001e
ccad32b6cdba801e
ccae32b90642c006
ccae32b95d5fc023
ccaf32bc24118023
ccaf32bfc8f40009
ccb032c0fe43000f
ccb032c26aa1001b
ccb032c331d60028
ccb132c4952d0020
ccb132c6439a0026
ccb132c6f5c68026
