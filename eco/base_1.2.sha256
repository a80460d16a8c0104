296b35b5e19cb32675f95f9ef8940188607a290a122b106bf201cb609086c069  final.def
