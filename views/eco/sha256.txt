6761424b094e2a26cc4a8b7e588b9292927b14b08e9fd478ea0aeabb09bca6a7  ddm.gds
89db4169a79f7f8bec128c41f44c2a4e4c06d717cddfbf6d4bedd21b36bd3ca0  ddm_slow_1p08V_125C.spef
201e2428b4330acc05bc47a655f5d62ee46d1f0255c78e7385db7a200e9e0973  ddm_typ_1p20V_25C.spef
1cebfcea5aee3aaafeaa088a3b4c0021e8c37130b6b8f2dee33e02bdbf228671  ddm_fast_1p32V_m40C.spef
