// made by: python3 eco/gen_stream_cases.py
// run ready_resets: stream words, each channel in its own order
00000000000000b7
0000000365db4009
00000003dafd801d
0000000674a54031
00010006b8b4c01c
00040010260e8015
000400125c99c00c
0004001282a0c002
000500143e114008
000500157f66401b
00050016729c8001
00060018fe474020
00060019a671c022
0007001c7a234014
0007001e67a1001e
000800204c174012
00080021ec808017
0008002305c70018
000c003203858014
000d003533548020
000d0035b2710013
000f003d274e8014
00100042adab8002
00100043d5fbc01b
001200488524000c
00120049ed82801e
0012004a789e4002
0012004a92aa8019
001400504010c004
001400505d19800a
001400515158c013
001400537fe14007
00160058ac2ec010
00160058dd380004
001600593e50c006
0016005a0187001c
00180062208cc014
001800624798c01d
00180063aced800b
00180063f0fc8003
001900640a028001
001900646e1f000f
001a00695a59800d
001a006b4fd6c00d
001d0074170d001e
001d0075ed7f0010
001d0076fec88025
002000804d184015
00200083a6edc012
47d01f405219c016
47d01f42639d4013
47d01f4335cec007
47d11f44ea400017
47d11f464d95800a
47d21f485718800c
47d21f48912b401d
47d21f48b8324012
47d21f4b69e1801e
47d41f5003028008
47d41f529bb04027
47d41f532ad24020
47d51f54be32c00e
47d51f5783e0c001
47d61f594b59801c
47d61f5a679e4013
47d61f5ac6b74018
47d71f5c130ac019
47d71f5cbf318008
47d71f5e96ac401c
47d81f60932b401b
47d81f61ae6f000f
47d91f653c55c01c
47d91f66eec14018
47dc1f7040158017
47de1f799c6a000d
47e01f810042800b
47e01f817661000f
47e01f82bfb04003
47e11f855e5b8011
47e11f85d775c001
47e11f869aaa8011
47e21f88dd39800a
47e21f8b7de2c00f
47e21f8bafecc005
47e21f8bddf90008
47e41f914e57c012
47e41f917962c013
47e41f92d9bac013
47e51f965f9ec01d
47e61f98c2328009
47e61f9b41d3800e
47e81fa0a52f801a
47e81fa0f83fc008
47e81fa12a50c01a
47e81fa2ddbd0018
47ea1faabeb14008
47ec1fb2e6c14020
47ed1fb44c190019
47ee1fb8190e4021
47ee1fb8f43e0005
47ef1fbd936dc025
47f01fc187620002
8fa03e804d19c01b
8fa13e841a0a4010
8fa13e85fe858019
8fa43e906f1ec00d
8fa43e93ddf74001
8fa53e96d2b64008
8fa53e96debd4018
8fa43e99926a402d
8fa63e9b57dc801c
8fa73e9dfd87c023
8fa83ea1b7728014
8fa83ea2d0b50005
8fa93ea419080008
8fa93ea6509a401a
8fa93ea7a2ec8011
8fa93ea7dbfc4017
8fac3eb1244b0009
8fac3eb1a56f4019
8fad3eb47b21c00d
8fae3eb955594011
8fae3eba3d92800e
8fb13ec4aa2e8011
8fb23ec9f8800009
8fb63ed8b0320019
8fb63ed953590012
8fb63eda2a8fc016
8fb83ee0e940c01b
8fb83ee13e4f8001
8fb83ee299ab8016
8fba3ee82e0c4004
8fba3ee9344ec008
8fba3eea89a4800a
8fbc3ef076274028
8fbc3ef1a06b800f
8fbc3ef38fe78010
8fbe3ef815068006
8fbe3ef837174027
8fbe3efb2ed54028
8fbf3efe27928024
d7705dc383e48010
d7715dc63091c018
d7715dc682a4000f
d7755dd4290cc00b
d7755dd59669c012
d7765dd89b270002
d7775ddf14cd0021
d7775ddf50d50005
d7785de0f23f000b
d7795de6d9bc801a
d7795de704c10001
d77c5df2208cc014
d77d5df4e03c0011
d77d5df686a8401c
d77d5df6eac30023
d77e5dfacbb74013
d77f5dfc4b18c019
d7805e007f204003
d7805e0114454002
d7805e03bfefc001
d7825e0890288013
d7825e0a3b904007
d7825e0af1c3801e
d7845e10f242c01a
d7845e12a9aec013
d7845e12fac00007
d7855e17baf30013
d7865e191e494008
d7865e198963c007
d7865e19de7a400c
d7885e207d240014
d7885e22bbb08008
d7885e22d8b9c010
d7895e249729400f
d7895e271dce001c
d7895e275dde401d
d78c5e3396ed001f
d78d5e34681f0015
d78d5e362e8e400c
d78d5e365398000e
d7905e40d635c002
d7905e41e6830027
d7905e43e2fbc00e
