# Digests of release 2.1 as make GRADE=125 REV=21 rebuilds it from an empty build folder with THREADS=4:
# file, sha256 of the file, sha256 of a stream without its dates. Written by flow/compare_layouts.py --write.
build/g125/fre_channel/final.def ab401d22e3eb40e8e86cc536417294c7000268c378ebf2ad1bf3c889a786ba46 -
build/g125/fre_channel/final.v 60929b5654263f91f356c3ffa568bb67fe25900796bd67deebd7b761fc93e9fd -
build/g125/fre_channel/final.gds 403af5eed7f16e34367c3b6245f3fb1abc959f81aae5273122520f402ff7fbd6 403af5eed7f16e34367c3b6245f3fb1abc959f81aae5273122520f402ff7fbd6
build/g125/fre_channel/scan_chains.txt fa16fd617a4b9ac78d727f1b1eebd915ed8c907b608820dbb0c6fa62ca8f92c1 -
build/g125/fre_channel/views/fre_channel.lef 4ee252873c6a758054708f428e6331bd61f0334b3f413f62227b92906a711c4e -
build/g125/fre_channel/views/fre_channel_slow.lib 3cc72ee77db0d3144e0b7c5edbada3cd11701181a15104367fffde48c52cef23 -
build/g125/fre_channel/views/fre_channel_fast.lib 951e074d8a09b6df748a99228f1a13271ecbc6dade4f8bec5d7774eb5116d994 -
build/g125/fre_channel/views/fre_channel_typ.lib 6b081e25f4062865417a0d9f33c7d86ebed588b3871d546384a58934badb15a8 -
build/g125/fre_channel/views/fre_channel_slow.latency 2d03f31198e8ada9c9c42fef343598c23c51bd810bccc8bfbedb65820479dcde -
build/g125/fre_channel/views/fre_channel_fast.latency 6ff737fc22f5d1ed86288a440a788b75f2ac5a1e2eed8acf6b3998dabfa380e0 -
build/g125/swingle_fre/final.def 2c766a3c50d3b6228d066a33bba9f71b088acc1f71aec3088ddf920a1db0b001 -
build/g125/swingle_fre/final.v 05c3901830f4647479b080794b23ffc21f7ef533a6c38ed67c59cdd5fbb45451 -
build/g125/swingle_fre/final.gds e2887a8c13755da89c783f93940c5c814f1b5cda794de995148c551571618d83 e2887a8c13755da89c783f93940c5c814f1b5cda794de995148c551571618d83
build/g125/swingle_fre/scan_chains.txt 0ec9f3f858ac0ec15f899853e30fb11f891c8da47dd1b634f66f62fb93c000c2 -
build/g125/syn/fre_channel/synth.v a45ffc2c1047598dd2a99e3c895032587938f56a9b222c32bbbf448ecdef8992 -
build/g125/syn/swingle_fre/synth.v 96f9abfec9a34a1ac25d8144670d29185f232cf3aa0ac52420fa465c165b565b -
build/g125/rev21/swingle_fre/final.def c6adb4d95597c815998697c334e9ddbac84369b263c9e0d97fbe8bf4f9a47cc5 -
build/g125/rev21/swingle_fre/final.v b0763e2e68440859876de052a7c6d1d733bef57a4aa0f9eed1a0efd1f3ff00f7 -
build/g125/rev21/swingle_fre/final.gds 253baeebc93fd94267ee0eb9b090512aeee635a5b38dc77a907d61d17308441d 253baeebc93fd94267ee0eb9b090512aeee635a5b38dc77a907d61d17308441d
build/g125/rev21/swingle_fre/scan_chains.txt 0832428627b3e3c69280b24d737efaea3913730086435d06f3e9e55b553f4fca -
build/g125/rev21/swingle_fre/views/swingle_fre.lef a73a74e33284a41bcb8318da160aba40e7279ba32cde82c84fc2b54159af185a -
build/g125/rev21/swingle_fre/views/swingle_fre_slow.lib f61160203819483e21e074838af9a3c54a0dff6327c6de98775560ce116552bf -
build/g125/rev21/swingle_fre/views/swingle_fre_fast.lib 8e962482e8cb8eccc83db4ea54882ae8edc82feb777c7dd251534dd157da0e4f -
build/g125/rev21/swingle_fre/views/swingle_fre_typ.lib 2cbef8d0714ab4b971d22cf12219083a0ab6fcc0f959a533b4027a3238d5160c -
build/g125/rev21/syn/synth.v 3f4973e7200dfdea04f554c2b206aaf37ff91d33d03e8b27c61be2f651fda066 -
