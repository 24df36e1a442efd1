af8da043c07780297cecba5c1397ef7638a2dc558767bfdd7bc2554fa3c11b4a frozen.def
22dbb07af368c409a24bc3e3bcb189dcbdf89a2f1ea73b5ddc5c99660d7ea807 changed.def
0fba3a9600e276ed32395fecd4292b21f71535dce99742611160f986924ac4a3 changed.gds
