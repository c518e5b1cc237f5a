db93b2dda9797484fcd0b2bbb922b43db48a8e36d2ec96dfeeb738eb9ae25a79  xsp_slice/6_final.gds
508c17bd18e43b49d74e4c0f871e097362c0813b5b4ee56da672df31f0a97310  xsp_top_eco/6_final.gds
