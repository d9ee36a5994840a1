Hand-off views
==============

Release 2.4 (ee40707)
---------------------

``make -j4 views`` built the hand-off views in the clone where ``make signoff SIGNOFF_FLAGS=--record`` had built and signed off the layout of commit ee40707 from an empty build folder, on the record commit e2853d9, with no flow stage run again (16 minutes, beside the release run). The views rest on that sign-off run (``build/signoff/full``). The LEF is the same file as releases 1.2 to 2.3's, checksum for checksum; the scan chain definition keeps release 2.3's lengths and polarities with the flops in another order, and the GDS, netlist, SPEF, Liberty and SDC views changed. ``reports/port_slack.txt`` passed with a tolerance of 0.005 ps, ``reports/check_lef.txt`` passed, and ``reports/signoff.txt`` set the views' figures beside sign-off's (``view figures: PASS``; every slack within 1.2 ps). The Liberty views were written one corner a session; the FF view's clock-to-output at ``axi_awvalid`` is 265 ps against 416 ps in the SS view (first table entry). ``reports/input_hold_FF.txt`` reads 2,167 inputs at FF with a mean slack of 18.4 ps, a mean skew of -12.4 ps against the reference register and a mean derate gap of 26.1 ps. The port budget table in the integration notes was written from these hand-off SDCs with ``scripts/port_budgets.py table``, and its check passed on them.

.. code-block:: text

   215c3bc3002fa33bbd0497106096dd9597d99e00e55deacb491c27541fff4938  rockfish_pce.gds
   da2d2e165782fb71d7dd995c7c100b882d56cc0b440d20cbf50df30282ee7d15  rockfish_pce.lef
   eaa4c02370af7fb6f5abcac9084c5cfc67f5d0b08eefd372b1172de38960595d  rockfish_pce.v
   6b321a0d2bdd08788b756e1c2bb681f11701c3f3014e2a1d0108c18542042107  rockfish_pce_SS.spef
   6b321a0d2bdd08788b756e1c2bb681f11701c3f3014e2a1d0108c18542042107  rockfish_pce_TT.spef
   6b321a0d2bdd08788b756e1c2bb681f11701c3f3014e2a1d0108c18542042107  rockfish_pce_FF.spef
   083f75621fd8879362bbff6dbaa4386fae088a15394e506ef583746ee79b28eb  rockfish_pce.scan
   87d912ac64b3f9f6370867a96b97a0433bc8466cd1dc0e226c0b9c03427915f7  rockfish_pce_func_SS.lib
   8693f35e7f9d191a83a36ab2825b00fcec6ee6e1f3aa64d82dc7e9836b708dc9  rockfish_pce_func_SS.sdc
   e093732e9b96cd400204e02f3769f219e5b5d17d47a93d197cc490d1b1782269  rockfish_pce_func_TT.lib
   e9013cf93206c0847cda52a024e8e3fdc2c3b6b5ada71540a84cf1b3487b7fc3  rockfish_pce_func_TT.sdc
   f63b66627017110281c1cbd7b367c923f18f5d42479664e6170c8c1578e5cd3c  rockfish_pce_func_FF.lib
   5622e21df95d4801dcf7b0508577d5866913b7527f3d3370d4370b18f2fcfe4c  rockfish_pce_func_FF.sdc
   5584cd665bac4802cfa42920df774137e98334a42848f6017969b395ae4a590f  rockfish_pce_shift_SS.lib
   3fe64db3f3cba0be12950e1aee2cda18dac869b5d6e1e6d0c9cdcaa1fa8a1355  rockfish_pce_shift_SS.sdc
   4b145bff21a65a68bd5841dce0b82b8cf3509e6abbf0e62b117105d798cac26e  rockfish_pce_shift_TT.lib
   df695b2fe840046c71d8be5d70d4299a130386d69ff28718c5a061253af154b9  rockfish_pce_shift_TT.sdc
   8e5f9bf98fa509d2646c889bf524d97e6b018382260692512731fa4078bfd4da  rockfish_pce_shift_FF.lib
   a3f7ccd536bb263310b890a486be818a5a8c6e502e6d1af231766c4f0706c878  rockfish_pce_shift_FF.sdc

Release 2.3 (ed533c1)
---------------------

``make -j4 views`` built the hand-off views in the clone where ``make signoff SIGNOFF_FLAGS=--record`` had built and signed off the layout of commit ed533c1 from an empty build folder, on the record commit 0d804fa, with no flow stage run again (14 minutes, beside the release run). The views rest on that sign-off run (``build/signoff/full``). The LEF is the same file as releases 1.2 to 2.2's, checksum for checksum; the scan chain definition keeps release 2.2's lengths and polarities with the flops in another order, and the GDS, netlist, SPEF, Liberty and SDC views changed. ``reports/port_slack.txt`` passed with a tolerance of 0.005 ps, ``reports/check_lef.txt`` passed, and ``reports/signoff.txt`` set the views' figures beside sign-off's (``view figures: PASS``; every slack within 0.7 ps). The Liberty views were written one corner a session; the FF view's clock-to-output at ``axi_awvalid`` is 278 ps against 433 ps in the SS view (first table entry). ``reports/input_hold_FF.txt`` reads 2,167 inputs at FF with a mean slack of 18.5 ps, a mean skew of -13.8 ps against the reference register and a mean derate gap of 27.4 ps. The port budget table in the integration notes was written from these hand-off SDCs with ``scripts/port_budgets.py table``, and ``make check-budgets`` passed on that table in the same clone, brought to commit c2527b0 which holds it, its self-test with one delay moved 1 ps failing as it must (``func SS axi_* input min``).

.. code-block:: text

   a37e69bce34d7e9fe115e456c2f3abb458acbe8e8ba9bda873956544f7cf7569  rockfish_pce.gds
   da2d2e165782fb71d7dd995c7c100b882d56cc0b440d20cbf50df30282ee7d15  rockfish_pce.lef
   a472945b13e6668666333622261eb848aecfec22cf0ca71c40d4a01252dfb0a8  rockfish_pce.v
   90e9399e0bc067ceb6bf73514c60ac156802525b22bf9c3223f3092972beded6  rockfish_pce_SS.spef
   90e9399e0bc067ceb6bf73514c60ac156802525b22bf9c3223f3092972beded6  rockfish_pce_TT.spef
   90e9399e0bc067ceb6bf73514c60ac156802525b22bf9c3223f3092972beded6  rockfish_pce_FF.spef
   21de1faddb9451cd424ba6dfcb6659069f49660be2d97a8720f15b68fa74b62a  rockfish_pce.scan
   664465c86834f490e573d472c79ede7ef74336dd07c1355afc7797e78f319a6e  rockfish_pce_func_SS.lib
   d1e08dbf96544fd095e56cd34856e91d86cc1c366b6761860a0d3f2ff041fae5  rockfish_pce_func_SS.sdc
   1844f5697f86a01c0870d54331baf1a985597b8d3164bbb5882246092c08c84b  rockfish_pce_func_TT.lib
   70f22245fb1c1862a170e870dbd8dabc81fcf1c02efeddccb6a9e39e03b0e9e9  rockfish_pce_func_TT.sdc
   2f92bbd1ea2e191270df6c890a75bef91e0e14a1bbf9bcc6ba31c09198f7701f  rockfish_pce_func_FF.lib
   cc86d16213b87620289c5e350b3313011ea64f436773271547f80c7379bef9e6  rockfish_pce_func_FF.sdc
   ffb8c53db35a64b5702d644dfc84bf2970530a64c0adeba7f02a3d0b7d267c03  rockfish_pce_shift_SS.lib
   a60caada8967c9d7a66820c2859a6a91c8535408281855b1cf2d543f8f68b1c5  rockfish_pce_shift_SS.sdc
   e0a91b532f1e76d0e62f56ebc0c98b1a78bdb997a22ae33e72eba5aba3652325  rockfish_pce_shift_TT.lib
   d75812079e1ddf1b4702aa1ce5dec8bb79d332e7d91944ce3ac486cc4b517e95  rockfish_pce_shift_TT.sdc
   d5e1dc5319705d2bcb3b6723e190dc038a10b3617b69fffcea1c02f5fbcb3724  rockfish_pce_shift_FF.lib
   77720a2f1cd1e66c62f05c33eda8f3e1f82f6de1d29d29e51e202ae9a202e357  rockfish_pce_shift_FF.sdc

Release 2.2 (ecaefb1)
---------------------

``make -j4 views`` built the hand-off views in the clone where ``make signoff SIGNOFF_FLAGS=--record`` had built and signed off the layout of commit ecaefb1 from an empty build folder, on the record commit 75cc721, with no flow stage run again (15 minutes, beside the release run). The views rest on that sign-off run (``build/signoff/full``). The LEF is the same file as releases 1.2 to 2.1's, checksum for checksum; the scan chain definition keeps release 2.1's lengths and polarities with the flops in another order, and the GDS, netlist, SPEF, Liberty and SDC views changed. ``reports/port_slack.txt`` passed with a tolerance of 0.005 ps, ``reports/check_lef.txt`` passed, and ``reports/signoff.txt`` set the views' figures beside sign-off's (``view figures: PASS``; every slack within 0.6 ps). The Liberty views were written one corner a session; the FF view's clock-to-output at ``axi_awvalid`` is 301 ps against 460 ps in the SS view (first table entry). ``reports/input_hold_FF.txt`` reads 2,166 inputs at FF with a mean slack of 19.1 ps, a mean skew of -12.3 ps against the reference register and a mean derate gap of 27.5 ps. The port budget table in the integration notes was written from these hand-off SDCs with ``scripts/port_budgets.py table``, and ``make check-budgets`` passed on that table in the same clone, its self-test with one delay moved 1 ps failing as it must (``func SS axi_* input min``).

.. code-block:: text

   258bb05b358ab29a9b669c59590b95e94715f052ff5e9b225755ccbca6d06c6f  rockfish_pce.gds
   da2d2e165782fb71d7dd995c7c100b882d56cc0b440d20cbf50df30282ee7d15  rockfish_pce.lef
   5dd98c27ef00eb915c2c0c6303ddcd2b574d51e41dc2e826dfb68933460687c5  rockfish_pce.v
   41c02afaef3bbcb842dec97fa7608347a787c87d1b72074a8406cb23d70f2b27  rockfish_pce_SS.spef
   41c02afaef3bbcb842dec97fa7608347a787c87d1b72074a8406cb23d70f2b27  rockfish_pce_TT.spef
   41c02afaef3bbcb842dec97fa7608347a787c87d1b72074a8406cb23d70f2b27  rockfish_pce_FF.spef
   8e7cad9e6f52e8ce6c40ac3cdbc7a0b883a343eb28da83276f4e607987dd71e8  rockfish_pce.scan
   fc84aeadeeeca86fc3a6ded9ebf4d6872a800682f4482c3ac94a8eaffcf80655  rockfish_pce_func_SS.lib
   9349fda95b97bd91fb7b25641a6c1e243fc314960164e54237339f287ddadb0b  rockfish_pce_func_SS.sdc
   8cd713929223a2a9881cd6d1176a93a9048c9a533c5d6a8c6c70e62398118988  rockfish_pce_func_TT.lib
   eb96ab9fb6712486d472a86c711be37f4cb724c8ab8bd4c0e2aeddf157caf11e  rockfish_pce_func_TT.sdc
   806e25fe9882420f9b9eeb1c982c407c40c6c9d3a3d41ac09eb6a19680742a49  rockfish_pce_func_FF.lib
   6d1b1b249cf85bc8fdd64bfdbd22510f326bdbe31950fca95cdfef21a42dd086  rockfish_pce_func_FF.sdc
   7c4c15210e76b9b7eb1947330c1a16a48f1b0d26553cc443996176de14df5988  rockfish_pce_shift_SS.lib
   93ac88392393ebfd16c614664879498b98795469f207f44b4719c1c6fa4ff7c6  rockfish_pce_shift_SS.sdc
   d64c315069419eeaec697249a6c9e1682d7fd18cece45ef357308e481c630e2c  rockfish_pce_shift_TT.lib
   01cbf2a8ce0d6a035b1024141e4034ded37cec8d829203f939981979169ca2b4  rockfish_pce_shift_TT.sdc
   9fd067d3921a98657fb66033b17915e4702221caf51d4fada1282e9316042961  rockfish_pce_shift_FF.lib
   4157bb1d5a08b2d42c9edd755654d6c582ce2b320e7c1c4dd6b9189f4fdc9839  rockfish_pce_shift_FF.sdc

Release 2.1 (73aa579)
---------------------

``make -j4 views`` built the hand-off views in the clone where ``make signoff SIGNOFF_FLAGS=--record`` had built and signed off the layout of commit 73aa579 from an empty build folder, on the record commit e0dd310, with no flow stage run again (21 minutes). The views rest on that sign-off run (``build/signoff/full``). The LEF is the same file as releases 1.2 to 2.0.1's, checksum for checksum; the GDS, netlist, SPEF, Liberty, SDC and scan chain views changed. ``reports/port_slack.txt`` passed with a tolerance of 0.005 ps, ``reports/check_lef.txt`` passed, and ``reports/signoff.txt`` set the views' figures beside sign-off's (``view figures: PASS``). The Liberty views were written one corner a session; the FF view's clock-to-output at ``axi_awvalid`` is 322 ps against 498 ps in the SS view (first table entry). ``reports/input_hold_FF.txt`` reads 2,167 inputs at FF with a mean slack of 18.4 ps, a mean skew of -15.4 ps against the reference register and a mean derate gap of 30.0 ps. The port budget table in the integration notes was written from these hand-off SDCs with ``scripts/port_budgets.py table``, and ``make check-budgets`` passed on it in the same clone, brought to commit 8119def which holds that table, its self-test with one delay moved 1 ps failing as it must (``func SS axi_* input min``). No release run was made on release 2.1.

.. code-block:: text

   d105c3bb22af47c6525cd99cb7507186b383bf4f717b8f310989aefa33d20973  rockfish_pce.gds
   da2d2e165782fb71d7dd995c7c100b882d56cc0b440d20cbf50df30282ee7d15  rockfish_pce.lef
   215d152974f6ce035f41e7cf1d716b00836180260425b667e5af230fe01bb86b  rockfish_pce.v
   9e61908c97d9ec5c29bced32fecbb8da25690a08be67d67f95642f3abf830576  rockfish_pce_SS.spef
   9e61908c97d9ec5c29bced32fecbb8da25690a08be67d67f95642f3abf830576  rockfish_pce_TT.spef
   9e61908c97d9ec5c29bced32fecbb8da25690a08be67d67f95642f3abf830576  rockfish_pce_FF.spef
   ab5b27258bacd03807c7d6b88786e19d5cf3be3a18287d0ea0dce8b5abb6e5f4  rockfish_pce.scan
   c85467ee59f367de7b9e46be44c965a5c5b8cfcf24033a2e4e49372a1a722b5b  rockfish_pce_func_SS.lib
   96702c8224a445056388b869d9b6f75bfd07726545c484e96b5d261797bbaeef  rockfish_pce_func_SS.sdc
   7bc57e9dd3eeaf23c9a9b20a79ed0a36978172042e7f446b0c5ee87c58444c69  rockfish_pce_func_TT.lib
   849edbaf9ffabc36aa703ab53e5cc1c6801a7c7531473a1fd30bb17b6be94f11  rockfish_pce_func_TT.sdc
   d62b8fd4224ad25dd0a8e5438b85821e01c878098b982ea83ec24405fa3b59f8  rockfish_pce_func_FF.lib
   fef515a5dfe54767de160961eceb31d9eacd9f4a10fc22d98623896c7ba7cf2f  rockfish_pce_func_FF.sdc
   ef5c6c566ceab15810c0daef730cfcf2e3586f921c7da4b5a332ce7296e15ef4  rockfish_pce_shift_SS.lib
   ef8d8b72d12dedd7962f79d4a99514a2a956bdad52039ac9304ce8e31425e40d  rockfish_pce_shift_SS.sdc
   cefd93630aaf3bde558bf77e873dc6ccbec8bf0286ca0e0edc52e289b5df9085  rockfish_pce_shift_TT.lib
   1971af2aaeb8b77cc4624894b3cebd3a60e1c992e247c7aac65e1d60d1283445  rockfish_pce_shift_TT.sdc
   47009684ebb28979b8c6f15dcc36e896f455030cb6b6e1c7df69557b064cb7a5  rockfish_pce_shift_FF.lib
   e8215ed39aa61f6da122fcc17ed48ea343e459b5805cee3e49269e80adfab785  rockfish_pce_shift_FF.sdc

Release 2.0.1 (82a2201)
-----------------------

``make views`` built the hand-off views in the clone where ``make signoff SIGNOFF_FLAGS=--record`` had built and signed off the layout of commit 82a2201 from an empty build folder, on the record commit 7a91888 and beside its release run, with no flow stage run again (32 minutes, 4 threads). The views rest on that sign-off run (``build/signoff/full``). The LEF is the same file as releases 1.2 and 2.0's, checksum for checksum, and so is the scan chain definition, since the rail-end straps left release 2.0's placement, tree and chains as they were; the GDS, netlist, SPEF, Liberty and SDC views changed. ``reports/port_slack.txt`` passed with a tolerance of 0.005 ps, ``reports/check_lef.txt`` passed, and ``reports/signoff.txt`` set the views' figures beside sign-off's (``view figures: PASS``; every slack within 0.6 ps). The Liberty views were written one corner a session; the FF view's clock-to-output at ``axi_awvalid`` is 288 ps against 446 ps in the SS view (first table entry). ``reports/input_hold_FF.txt`` reads 2,167 inputs at FF with a mean slack of 19.4 ps, a mean skew of -13.3 ps against the reference register and a mean derate gap of 27.7 ps. The port budget table in the integration notes was written from these hand-off SDCs with ``scripts/port_budgets.py table`` (the budgets moved by at most 0.8 ps against release 2.0's) and ``make check-budgets`` passed on it in the same clone, brought to commit 5150cc7 which holds that table, its self-test with one delay moved 1 ps failing as it must (``func SS axi_* input min``).

.. code-block:: text

   238135acfe8b307ee01fc2bc49ebedd6aa2d490cfa099721eaff157f306ed04f  rockfish_pce.gds
   da2d2e165782fb71d7dd995c7c100b882d56cc0b440d20cbf50df30282ee7d15  rockfish_pce.lef
   c725af80dad418bcac1bdadc80ef3ae3af088e20a91bb783cc1ca338aa4ed5ab  rockfish_pce.v
   e1694ef0c82ef179153b83091538bed597fa2f7f05398634c040d811c3c3b1c9  rockfish_pce_SS.spef
   e1694ef0c82ef179153b83091538bed597fa2f7f05398634c040d811c3c3b1c9  rockfish_pce_TT.spef
   e1694ef0c82ef179153b83091538bed597fa2f7f05398634c040d811c3c3b1c9  rockfish_pce_FF.spef
   a6b70850766e4599681ea5a0d821039a7a21dd340725d74a8c54d41cacbb983e  rockfish_pce.scan
   4057cffa869f38211e03f8a0510fa72447f849be12bb35843eb1409329a0552c  rockfish_pce_func_SS.lib
   f0c51399be246e3fe85ec6f49395c2d131c04a1805554cc55f64471f0c3672d6  rockfish_pce_func_SS.sdc
   bd9c6347456ff88e3d40cb92dec4ec7bc1ed35f1014eafb5db02e7925f51bbe9  rockfish_pce_func_TT.lib
   54448cf29ddb98a83ed2e28aa3184ad8a4f934607510f50093e77cd01bf5e4a6  rockfish_pce_func_TT.sdc
   44006a171b613bb4c7abc865062a898a0e5e0f2cc52a26c29005b3bcc54c5181  rockfish_pce_func_FF.lib
   71e6cb130409840c4fddcd7b84e1f62179820b654de9de0df7e2528b078b15aa  rockfish_pce_func_FF.sdc
   34f7c1eef27bdbc26dda352c9ab985ba8232325c8b61d2160190b5983bb8f674  rockfish_pce_shift_SS.lib
   ca0d3029814948b29a5ed411a0ee856413baaf01b59191c26f5bff0f65d84909  rockfish_pce_shift_SS.sdc
   08ab061bd407e451498f68e02c618d3932d28afc590b4d2d52aae7ad86a82239  rockfish_pce_shift_TT.lib
   2d1f0c9be6e272f0fe031ab1a06133cdee97265b2a67ae945a37ba356973ab86  rockfish_pce_shift_TT.sdc
   781ba26f2f0ecb6ef1b0562a872170d7c28078dffe936eb382ffb3c59f51bac8  rockfish_pce_shift_FF.lib
   09055c7117a94c2e27e7b3fe3f5a81721ace3e9de017827fd567e6875eece90d  rockfish_pce_shift_FF.sdc

Release 2.0 (40d68ba)
---------------------

``make views`` built the hand-off views in the clone where ``make signoff SIGNOFF_FLAGS=--record`` had built and signed off the layout of commit 40d68ba from an empty build folder, at commit 934db76 (documents and a pending row after the record) and beside a first release run, with no flow stage run again (33 minutes). The views rest on that sign-off run (``build/signoff/full``). The LEF is the same file as release 1.2's and the first 2.0 layout's, checksum for checksum: the pin table, outline and obstructions did not change. ``reports/port_slack.txt`` passed with a tolerance of 0.005 ps and ``reports/signoff.txt`` set the views' figures beside sign-off's (``view figures: PASS``). The port budget table in the integration notes was written from these hand-off SDCs with ``scripts/port_budgets.py table`` and ``make check-budgets`` passed on it in the same clone, its self-test with one delay moved 1 ps failing as it must (``func SS axi_* input min``). The Liberty views were written one corner a session; the FF view's clock-to-output at ``axi_awvalid`` is 288 ps against 446 ps in the SS view (first table entry), so the fast view does not carry the slow corner's delays.

.. code-block:: text

   e28ce03f812846ad934d475e5e2363ef27543a3ab23da153666df4efc256f4e1  rockfish_pce.gds
   da2d2e165782fb71d7dd995c7c100b882d56cc0b440d20cbf50df30282ee7d15  rockfish_pce.lef
   fbee34b0c10e09c00852eaaa967a8329276fc1e5577ef3db77bce1240388f402  rockfish_pce.v
   09e0ef687c24fffa3f36c6e886ce5a004773bd31c07a58daa35127cc29623310  rockfish_pce_SS.spef
   09e0ef687c24fffa3f36c6e886ce5a004773bd31c07a58daa35127cc29623310  rockfish_pce_TT.spef
   09e0ef687c24fffa3f36c6e886ce5a004773bd31c07a58daa35127cc29623310  rockfish_pce_FF.spef
   a6b70850766e4599681ea5a0d821039a7a21dd340725d74a8c54d41cacbb983e  rockfish_pce.scan
   d0b5dcbfcaa420767c028b1b8280e949f760cb33416bebbf2a625c07a82137a6  rockfish_pce_func_SS.lib
   7eb6408b6ba0e20327f208cc59a212a1d1dadd209a63e8549cd701c7e9a5dd4c  rockfish_pce_func_SS.sdc
   134ea06550e5a0a898c48876fdeda5beb6f9118b43662c13bcbbf93b61a0d4d3  rockfish_pce_func_TT.lib
   f0b0b0d280382e953436f180f909bfa5518ef135190cbd4d681ea118eb3a6ab7  rockfish_pce_func_TT.sdc
   b7163bab3ca0a02088cf5fa0c6dcae3d078eff4ea9e3ee19f55a9c5edfa96c95  rockfish_pce_func_FF.lib
   46c329b9b228241bd19bd6d5134c9c2d725dab1d34b8f53f8c3744b0fa70eade  rockfish_pce_func_FF.sdc
   b6c5a323025e448f9b8457e49dab7a914ba1ac5b60e099d424282317aaf98eed  rockfish_pce_shift_SS.lib
   c464d86cf4455d6442bced9d886212023149ddcddca54bc59c914fe217596e24  rockfish_pce_shift_SS.sdc
   27866d550888cbf75f2dc167fc4fc9e0f35543cc5462578f44ced73cf74a2bb3  rockfish_pce_shift_TT.lib
   cbdc32f24d3b9135f18c47fbdbe5964859b5752ddbc9a20ac3f6ea1b93fe3131  rockfish_pce_shift_TT.sdc
   8fa8348727443a0a4f58c94c5a805ee98a4a31bc780febbc40d1bf3924bd09b9  rockfish_pce_shift_FF.lib
   36ea989147df875dca4166c9eb4b32c4fd1fa4d0e3d34d6beceda56d9e4ee1fc  rockfish_pce_shift_FF.sdc

Release 2.0, first layout (d4bfd6e), withdrawn
----------------------------------------------

``make views`` built the hand-off views in the clone where ``make signoff SIGNOFF_FLAGS=--record`` had built and signed off release 2.0 from an empty build folder (the layout of commit d4bfd6e), at commit 8656413 and beside its release run, with no flow stage run again (about 38 minutes). The views rest on that sign-off run (``build/signoff/full``). The LEF is the same file as release 1.2's, checksum for checksum: the pin table, outline and obstructions did not change. ``reports/port_slack.txt`` passed with a tolerance of 0.005 ps, and the port budget table in the integration notes was written from the hand-off SDCs and checked against them (``scripts/port_budgets.py``). The three SPEF views are one file, since ASAP7 has one set of extraction rules.

.. code-block:: text

   d474e58a2ca04db3272f371d5f42778683d4573422c560883e29edf12059f05c  rockfish_pce.gds
   da2d2e165782fb71d7dd995c7c100b882d56cc0b440d20cbf50df30282ee7d15  rockfish_pce.lef
   4c73f0864e3284063de0331f88828a3ba63cc5cfee3fe0448ad5d3bc72aa20f9  rockfish_pce.v
   6d93f8c8311bd3b9951589295c57c4ec9723ac45c0ca3644840f31d6712491e8  rockfish_pce_SS.spef
   6d93f8c8311bd3b9951589295c57c4ec9723ac45c0ca3644840f31d6712491e8  rockfish_pce_TT.spef
   6d93f8c8311bd3b9951589295c57c4ec9723ac45c0ca3644840f31d6712491e8  rockfish_pce_FF.spef
   ee18db8740ac009073a1a8d5a7db96d0452956e57751c201a6df1283dad45792  rockfish_pce.scan
   a5a305f746ea92546fd4d8b46fbf732cd1488138f4480a04dd10583321759bd5  rockfish_pce_func_SS.lib
   3db2c01a52b44e25d52e7545f38f27438c9854ce18d1a2c8802e67ed7ad984a0  rockfish_pce_func_SS.sdc
   f9512a2e53ea89e2b16dd30807c526c20a2f6b80a79b18d320ab98385a6bad78  rockfish_pce_func_TT.lib
   0347195c43ba163f30703b708513bf20d1beded3bbca3379eb7563bf0c451fa4  rockfish_pce_func_TT.sdc
   134bdeddef6dd20be9a8e4b729a71ac4360727b4c4c08cb36b751070ac70e6e9  rockfish_pce_func_FF.lib
   0458b08f38dbc68a80d6b8f667eb74a51cd5dde977e7c0cf4b198686838cbbc9  rockfish_pce_func_FF.sdc
   c29fd3028297be5acebb8831246a28b6e0c3d78d45d5b941cc89a382166b41eb  rockfish_pce_shift_SS.lib
   b0e59dab723bbdb0092596336643105ada7c63ad629772b16b905b963c9e48a7  rockfish_pce_shift_SS.sdc
   9dc0f8ba44dafa61b65ff2fd44ac0fb562975700280471020cad892f86b9c2dc  rockfish_pce_shift_TT.lib
   750f01fa1a885e418f720f177226b824125e035af040d664d66e53d24dcc66f9  rockfish_pce_shift_TT.sdc
   1b995a0206ef75c7b2d56d2ff5e67bd730a1d258269c94cac7474a5d097b5455  rockfish_pce_shift_FF.lib
   7d4bcf184f1830bc4b954456d26baab7ffcca631ce3bd771b7ab57a390f677b3  rockfish_pce_shift_FF.sdc

Release 1.2
-----------

``make views`` built the hand-off views of the ECO's database in the clone where ``make signoff-eco SIGNOFF_FLAGS=--record`` had built and signed off the ECO of commit 3eaf298, at commit 8274471 and beside the ECO's release run, with no flow stage run again (33 minutes). The views rest on the ECO's sign-off run (``build/signoff/eco``). The LEF is the same file as release 1.1's, checksum for checksum, since the ECO changed no pin, outline or obstruction. They replace the views of the first ECO layout (commit 8fde42c, built at f39f341), whose added registers were on no scan chain.

.. code-block:: text

   9a70c69e0936ff685e18b6e72bf20b14271162983bab12a79533a6f9797fc7f4  rockfish_pce.gds
   da2d2e165782fb71d7dd995c7c100b882d56cc0b440d20cbf50df30282ee7d15  rockfish_pce.lef
   71c28b0d70ffef092387040f5e1dc4152ba06b706978627a34d3b28d926b5754  rockfish_pce.v
   45a3de25c0d5d31928c4699fd84dd525de985d06d4dfe0c11be6c54b9d0f3982  rockfish_pce_SS.spef
   45a3de25c0d5d31928c4699fd84dd525de985d06d4dfe0c11be6c54b9d0f3982  rockfish_pce_TT.spef
   45a3de25c0d5d31928c4699fd84dd525de985d06d4dfe0c11be6c54b9d0f3982  rockfish_pce_FF.spef
   60d9480125029676c8415d13ef2c844db8651ae70992362226d5152bd4d8d5a3  rockfish_pce.scan
   56a2a5f2e76057bf32a60a2f969f47ade73151b549c3d1f93239343e7b963c0e  rockfish_pce_func_SS.lib
   d4a6ef619928344a92bdfc0748f25ddb87fe862c9cc2164da08b4ddf89a99113  rockfish_pce_func_SS.sdc
   362cd4590fc52ca4acd267480e895093b25476b1a9cff31164a337e1cf587d41  rockfish_pce_func_TT.lib
   dd1a927cec3c639ecc8524aef11af8d14d01a4ac9d87580c07e807e74eaf20e5  rockfish_pce_func_TT.sdc
   e55059554cc5f43cbbb316b8eb1bae4df4a14291973f7f9a09a57bd67d4e4f86  rockfish_pce_func_FF.lib
   5eb720cc9c9eda249da7188a24716eef41e81ffc77961fb8bd1ca475e6d6eddc  rockfish_pce_func_FF.sdc
   482aa9b6f406a5b25a920512c617eefb9bb3aaa0a1ef59eb1e0ca8a6aa128642  rockfish_pce_shift_SS.lib
   3e06d0e17fe5a28a2ae9de0c97906e03dc623d4cce3fd4904f2f7d7cc82c3e67  rockfish_pce_shift_SS.sdc
   5dee9ca01f77d7e4f3e063fa14fc06e8841179b094ce1df56d6711661e35827c  rockfish_pce_shift_TT.lib
   69d21ba5d55e218426f8b6f314a61ac0fcb036fc81bafbeb9cb81147bd4baac5  rockfish_pce_shift_TT.sdc
   5d58807ae9f7305b221d0ced17b434fa9b37e2e48ddff99e8bc7b2c22b778fd0  rockfish_pce_shift_FF.lib
   de8b2db8266128202cc913fb758fd36ba77a2092fb32e2dd9bb18e418041a439  rockfish_pce_shift_FF.sdc

``reports/signoff.txt`` against sign-off:

.. code-block:: text

   mode   corner check   sign-off (ps)  views (ps)  difference
   func   SS     setup           42.24       42.14       -0.10
   func   SS     hold            20.63       20.42       -0.21
   func   FF     setup          202.25      202.73       +0.48
   func   FF     hold             2.21        2.63       +0.42
   shift  SS     setup         6199.33     6199.22       -0.11
   shift  FF     hold             2.36        2.78       +0.42

Drop and power are sign-off's: 14.0 mV (2.00%) on VDD and 15.1 mV (2.15%) on VSS at 191.0 mW. The LEF check and the fresh-session SDC comparison passed. ``make check-budgets`` first failed against the notes of the first ECO layout (54 figures), because the reference register moved (at SS from ``u_seq.wce_base[26]`` to ``u_reg.rf_map_owner[30]``, at TT to ``u_cmd.event_entry[3][30]``). The table of the integration notes was then written from these views with ``scripts/port_budgets.py table``, as ``make budget-table`` does, and ``make check-budgets`` passed on them, its self-test with one delay moved 1 ps failing as it must. The budgets moved by at most 1.0 ps.

Release 1.1
-----------

``make views -j 4`` built the hand-off views of release 1.1 in the clone where ``make signoff SIGNOFF_FLAGS=--record`` had built and signed off the layout of commit 1ea11ec, at commit e059529, beside the release run. No flow stage ran again. The first call stopped before the checksums for a reason the log does not show, and a second call wrote them with nothing else to do.

.. code-block:: text

   3ca0a90972bf18cf3d53c8bb4c3b17f07dc35819931b01f616adc2ca502c038e  rockfish_pce.gds
   da2d2e165782fb71d7dd995c7c100b882d56cc0b440d20cbf50df30282ee7d15  rockfish_pce.lef
   9757df8dfa90046ccd12f5cc39f5c0720221b42e0d924d4ee06baa69d64da810  rockfish_pce.v
   957f9c1e9c947f5c14d7569aa5cc65b735818cd990004ffaa852c64916317ef3  rockfish_pce_SS.spef
   957f9c1e9c947f5c14d7569aa5cc65b735818cd990004ffaa852c64916317ef3  rockfish_pce_TT.spef
   957f9c1e9c947f5c14d7569aa5cc65b735818cd990004ffaa852c64916317ef3  rockfish_pce_FF.spef
   a87c58be92af8c5ef39decd5ab5f431a7e07ec93f9509369dfc872c27048270d  rockfish_pce.scan
   be4eb8df81887d56fe00d34bcfe28dc259ae7d9f83c299bdd2c9b9c08594e9ab  rockfish_pce_func_SS.lib
   1b58b315b0efe14bad570024cf3003db9009a10dff8479dbd6f4f7e2fb6f5592  rockfish_pce_func_SS.sdc
   329269626aeaeb0cc54124c378cfe7f388ba873b1384644c295edf46e94bb584  rockfish_pce_func_TT.lib
   49a0a1a9634e573e1f6f38a2eb75137cc0ca4197cab90379c9dea719a519ce7e  rockfish_pce_func_TT.sdc
   4bc84750aa9cfa4110b1bd8d5c819c50058822d02c8eb3048661494182419797  rockfish_pce_func_FF.lib
   700a4465836a15f2dcece2088bf4473513e13fe78c082679684981b7f67fa451  rockfish_pce_func_FF.sdc
   9b01c571ed1ce603aa886823444c3bd582b38be7bebf97e6de0ade1a517a2331  rockfish_pce_shift_SS.lib
   331b38d9b4dbcba40e40740a292fd8c30eeca2d3e2c0488b76353f8c7d550a8c  rockfish_pce_shift_SS.sdc
   81c724bcc49d2583fdbe69f24fe3a63911679380801b6339264b4a73511228b9  rockfish_pce_shift_TT.lib
   2822f240e6c4d50e89685041646960386fc06a548aac0f64a81bbc59e34e6557  rockfish_pce_shift_TT.sdc
   02fcdd429d827cce08b810a08ae091fa1a7921cab4dbcdcff9425ad25424848f  rockfish_pce_shift_FF.lib
   4a7385a5258b3d5d33951e84f0fe05420c73e60d4c27798ddb7e307cd3c3400e  rockfish_pce_shift_FF.sdc

``reports/signoff.txt`` against sign-off:

.. code-block:: text

   mode   corner check   sign-off (ps)  views (ps)  difference
   func   SS     setup           34.88       34.33       -0.55
   func   SS     hold            20.69       20.02       -0.67
   func   FF     setup          202.36      202.40       +0.04
   func   FF     hold             1.02        0.99       -0.03
   shift  SS     setup         6203.92     6203.37       -0.55
   shift  FF     hold             1.03        1.00       -0.03

Drop and power are sign-off's: 14.0 mV (2.00%) on VDD and 15.1 mV (2.15%) on VSS at 190.7 mW. The LEF check and the fresh-session SDC comparison passed. The budget table of the integration notes was written from these views (``scripts/port_budgets.py table``) and ``scripts/port_budgets.py check`` passed on them. ``reports/input_hold_FF.txt`` reads 1,904 inputs at FF with a mean skew of -17.2 ps against the reference register, the port taps' lead, and a mean derate gap of 30.1 ps.


Release 1.0.1
-------------

``make views -j 4`` built the hand-off views of release 1.0.1 in the clone where ``make signoff SIGNOFF_FLAGS=--record`` had built and signed off the layout of commit 645098a, at commit d61b010, after the release run. No flow stage ran again. Every view and report now rests on the parasitics of that sign-off run (``build/signoff/full``), where the views of release 1.0 rested on the flow's own extraction (review finding A5).

.. code-block:: text

   2d354debeb4185cce6a4208cc3ab11aae319c0539f9d711c9f4bd41f26b113ad  rockfish_pce.gds
   da2d2e165782fb71d7dd995c7c100b882d56cc0b440d20cbf50df30282ee7d15  rockfish_pce.lef
   d56dc95376e6ade29f7dbdd3704e9fb2e7146b60eb15fed7b67529f178da418c  rockfish_pce.v
   f51a6438c5037bb2fa877b1f6de71330785a3b4a3f8810131cc927f13cb3971f  rockfish_pce_SS.spef
   f51a6438c5037bb2fa877b1f6de71330785a3b4a3f8810131cc927f13cb3971f  rockfish_pce_TT.spef
   f51a6438c5037bb2fa877b1f6de71330785a3b4a3f8810131cc927f13cb3971f  rockfish_pce_FF.spef
   580cee6082945817f78a1770faabd70e65fcf0168eb1d9cf9b9586d0a57d8e8d  rockfish_pce.scan
   d2542da0865df8dbb5c63bcc07f0aa5968288cdc7798f3a1083edab2783b285c  rockfish_pce_func_SS.lib
   43e2e387ad23d4fc05454245e63910efdba01720b227fb419defc69cc6c52eea  rockfish_pce_func_SS.sdc
   486251e1a7d9a35d8f3af718d49e1b01f9441e8e67ce09fb5db697ccda8e2e7d  rockfish_pce_func_TT.lib
   5a6d5d1278e38c004c62c2029167423e10482e6dfbbc7f03acf3c49cb400483b  rockfish_pce_func_TT.sdc
   0d8daf72bcdcfd90e7aef728723a3a1c709bde37f0d1392a5840c47ce71be202  rockfish_pce_func_FF.lib
   dfc32fa4cbf9cd04248917a14c36286f0935b88b4170d993350789a0ce58c290  rockfish_pce_func_FF.sdc
   b54670a1a465a69fe40ae7e9523b0911f8eba80d5601636a3619298164363d42  rockfish_pce_shift_SS.lib
   c39a887a72002b1a8815b6b9104d83910ef77534df4bca677c47dcbd78c1c4f8  rockfish_pce_shift_SS.sdc
   d73b01ca3288be031f0629e1e55741df246cac4f8d9d612ca617bab77bdb2d4e  rockfish_pce_shift_TT.lib
   770578162890e6b8f15497375b2ef60a227de0cf9ba742ee3190898a4d9626e0  rockfish_pce_shift_TT.sdc
   697519cc920ac0c37eb97299a738af3f92a1fe3cdcdb834a1f899e4c92b4b55b  rockfish_pce_shift_FF.lib
   37bbcd7565f2ed2d3c167a3d68c65c9771a1c45056f110897373a5b36d575b0e  rockfish_pce_shift_FF.sdc

ASAP7 has one set of extraction rules, so sign-off's SPEF is the same file at every corner, and so are the three views.

Sign-off's figures and the views'
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``reports/signoff.txt`` sets sign-off's slack beside the views' own, which the open timer reads in a fresh session on sign-off's SPEF and the hand-off SDC:

.. code-block:: text

   mode   corner check   sign-off (ps)  views (ps)  difference
   func   SS     setup           41.93       41.93       +0.00
   func   SS     hold            21.10       20.63       -0.47
   func   FF     setup          201.69      201.87       +0.18
   func   FF     hold             6.35        6.46       +0.11
   shift  SS     setup         7189.82     7189.44       -0.38
   shift  FF     hold             6.35        6.46       +0.11

The views differ from sign-off by at most 0.5 ps, because sign-off reads every threshold's register library and the views the low-threshold one that the flow maps registers to. At release 1.0 the views' own extraction gave 26.3 ps of setup at SS and 8.10 ps of hold at FF, against sign-off's 35.7 and 6.9 ps. The drop and power in the views are now sign-off's: 14.0 mV (1.99%) on VDD and 15.0 mV (2.15%) on VSS at 189.3 mW, where the flow's own analysis had read 152 mW. ``reports/signoff/`` holds sign-off's timing reports of every mode and corner, its report of figures, the drop summary of each rail and its 20 worst points.

Checks on the views
~~~~~~~~~~~~~~~~~~~

- ``make check-budgets`` passed: the budget table of the integration notes, written from the candidate build of the same commit, equals the release's hand-off SDCs, and the check failed as it must with one delay moved by 1 ps (``func SS axi_* input min: the SDC holds several: 350.4 351.4``).
- A fresh session of the open timer gave the project SDC's port-path slack to 0.005 ps at every mode and corner (``reports/port_slack.txt``), and the LEF check passed.
- ``reports/input_hold_FF.txt``: 2,167 inputs, mean hold slack 29.7 ps at FF, mean skew +0.4 ps and mean derate gap 31.0 ps (``closure.rst``).

Release 1.0
-----------

``make views -j 4 THREADS=4`` built the hand-off views of the layout of commit 692809c, in the fresh clone where ``make signoff`` had built and signed off that layout, and took about ten minutes beside the sign-off run. No flow stage ran again.

Views
~~~~~

.. code-block:: text

   d403076d70c231de90f8f85f5d2b1c737f819b1b8c50b228d2319f499bf9e1c1  rockfish_pce.gds
   da2d2e165782fb71d7dd995c7c100b882d56cc0b440d20cbf50df30282ee7d15  rockfish_pce.lef
   a088a8f8b8ac96c6f12229fddf21364a32bac1ce297c1e59e4c1a91dc0f36eb2  rockfish_pce.v
   24355c256c2118c9a16fc5aac861e2eff4759ba44ad9a74ca1167aaf16dbcf26  rockfish_pce.spef
   fa3479820e44ddc6dd857088d09dcbfba0540e612923be3ec17d70a34f2237f7  rockfish_pce.scan
   4ef150667e10f4f4e43e1872325381d65461a6721aa4eeacdbd2d6034750807b  rockfish_pce_func_SS.lib
   017723f95d985ad0201d2db75bbb0c1f915498b8bff09dc7a5f043874c791511  rockfish_pce_func_SS.sdc
   202aebf21c93566e4e6e7ea603d6616c301a5ba0006b989f6b29d6e9e2856ce0  rockfish_pce_func_TT.lib
   2892523f664f220f092167bf6b83a00681966b7c8a27db4fc775cd63dde6dd26  rockfish_pce_func_TT.sdc
   1264a14ee3de9438da40c43ec95fd99f7ec7725d680825d8d9942a7cc92c7864  rockfish_pce_func_FF.lib
   0e0a4a999c350fc8c6147578ecd23da74261b93a1a91f194399acac1534695fa  rockfish_pce_func_FF.sdc
   fe7e9314a80ebd57d79c50c18e2378ad0f89d3d304444045831fbc77ebcaeaa6  rockfish_pce_shift_SS.lib
   cc7dd78a3b0f4734d632c1593b3d6647688acaef9b8954ea7834737c2df8ae02  rockfish_pce_shift_SS.sdc
   fa293cf5157f56da9d44d38af85205b7683eb622c3ef674a52c6a9a3601544d9  rockfish_pce_shift_TT.lib
   16c418fa07d77d5f9c102c26241b034eb5b2fb1b6abb29559c9e9ac89ccc6d5c  rockfish_pce_shift_TT.sdc
   ac40dbb696af5e3f290dd5d180dae36dec79ce631f919b1ef99cfb88d67831cc  rockfish_pce_shift_FF.lib
   eef64f3bd44c13a058cb5d5a724dff7a15375a376a58a0852ff745a9fc89fccb  rockfish_pce_shift_FF.sdc

Each Liberty view holds one mode at one corner and was written in a session of its own, from that corner's hand-off SDC without its driving cells. The shift views carry setup and hold arcs on ``scan_en`` as well as on ``scan_in``, because the shift SDC now leaves ``scan_en`` free.

The SDC
~~~~~~~

The first hand-off SDC sourced the sign-off command's SDC procedures (at_mean_arrival) and needed tool state, so a top-level session read ``-clock clk`` and every budget moved by the clock insertion. The hand-off SDC is now written per mode and corner from a session that reads the final netlist and SPEF first and then the project SDC, as sign-off reads them. Every port delay that counts from the reference register is resolved to a plain delay against ``clk``, with the register's late arrival added on maximum delays and its early arrival on minimum ones:

.. code-block:: text

   # Port delays count from the mean clock arrival at the registers, 382.43 ps at this corner, which they hold
   # as the early and late arrival at the register nearest that mean:
   #   g_wce[0].u_wce.free_granule[3][1]$_DFFE_PP_/CLK  early 356.52 ps  late 408.34 ps
   set_input_delay 356.5160 -clock [get_clocks {clk}] -min -add_delay [get_ports {axi_arready}]
   set_input_delay 923.3390 -clock [get_clocks {clk}] -max -add_delay [get_ports {axi_arready}]

The reference pin stays out of the SDC because the timers read it differently: the open timer that sign-off uses takes the register's late arrival on a maximum delay and its early arrival on a minimum one, while the router takes an output's reference at the capture side. In plain numbers every timer reads the budgets alike. A fresh session of the open timer, with only the netlist, SPEF, Liberty and the hand-off SDC, gave the project SDC's slack on the five worst paths of every interface at each mode and corner (``reports/port_slack.txt``):

.. code-block:: text

   mode   cor interface  check     project      fresh     router  endpoint
   func   SS  axi_in     hold       27.649     27.649     27.684  u_axi.rd_beat_data[200]$_DFF_P_/D
   func   SS  axi_in     setup      44.589     44.589     41.157  u_axi.axi_arvalid$_SDFF_PP0_/D
   func   SS  axi_out    setup      51.467     51.467     51.498  axi_araddr[22]
   func   FF  east_in    hold        9.464      9.464      9.442  u_reg.t1_sel[1]$_DFF_P_/SI
   largest router difference on a shared endpoint: 16.987 ps
   port slack: PASS, tolerance 0.005 ps

The router column is not judged, because the router's delay calculation differs from the open timer's on some arcs.

Timing
~~~~~~

.. list-table:: Extracted timing of the views (ps), open timer on the flow's extraction, no failing endpoint
   :header-rows: 1

   * - mode
     - corner
     - setup WNS
     - hold WNS
     - port-register skew
   * - func
     - SS
     - 26.33
     - 25.49
     - 41.9
   * - func
     - TT
     - 144.43
     - 16.29
     - 27.6
   * - func
     - FF
     - 191.64
     - 8.10
     - 23.0
   * - shift
     - SS
     - 7094.42
     - 25.49
     - 42.0
   * - shift
     - TT
     - 7341.26
     - 16.29
     - 27.7
   * - shift
     - FF
     - 7476.50
     - 8.10
     - 23.0

TNS is 0 everywhere. Eight of the 20 worst setup paths at SS end at a macro pin and are estimates. Sign-off extracts its own parasitics and reads its own figures (``signoff.rst``).

Power and drop
~~~~~~~~~~~~~~

.. code-block:: text

   power (mW)                  internal  switching   leakage     total
   cells                                                        103.31
   macros, typical views         115.00       0.00     2.840    118.00  not used
   macros, as analysed                                           48.69  estimate
   total, as analysed                                           152.00  estimate

   rail  current (mA)  worst drop (mV)  share of supply
   VDD          217.1            13.06            1.87%
   VSS          217.1            13.29            1.90%

The worst instances lie in the middle of the strip's height, over lane C and lane 7.

LEF check and scan chains
~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/check_lef.py`` passed on the abstract against the final DEF and the pin table: 368 x 93.2 um, 4,630 pins with 4,679 shapes, 4,628 rows of the table. The fault ``lef_pin_moved`` damages a copy of the LEF and the check then fails, which sign-off's ``faults`` check ran. ``rockfish_pce.scan`` lists 16 chains of 18,081 flops (chain 0 with 1,131, the others 1,130), each flop's polarity and each link's inversions.

Not checked
~~~~~~~~~~~

- The views were not read by a top-level flow, and the Liberty views were not compared with flat timing.
- The power figures of the views use the timer's default activity. Sign-off's workload activity gave 189 mW.
- The flow's stages read the project SDC in the router, whose reading of reference pins differs from sign-off's, so the flow repairs against port figures that are not sign-off's.
