d6ffae40b7d0b25b6c76c0ac027c10a68d2634b846526cd8666ab52881771005  build/flow/final/mre.def
