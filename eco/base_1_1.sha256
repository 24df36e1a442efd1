af8da043c07780297cecba5c1397ef7638a2dc558767bfdd7bc2554fa3c11b4a  6_final.def
fef5781e2973d2d380ab5fffbe594ec1c6164d5fcaa2eddba670e11fedaf56d6  spares.csv
