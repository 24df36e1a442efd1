af8da043c07780297cecba5c1397ef7638a2dc558767bfdd7bc2554fa3c11b4a frozen.def
04f83e0925a3ccdfc2e23bf06f78f487652f0c7718e66b5927ca9df91e1f0659 changed.def
7af55a44e94048fbab2ea7e6dd38252ef4320004ba11a4af4f62147fe383db7b changed.gds
