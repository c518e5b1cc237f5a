db93b2dda9797484fcd0b2bbb922b43db48a8e36d2ec96dfeeb738eb9ae25a79  xsp_slice/6_final.gds
9bb8b2dc2cee14ae95a7fb23fdef0fc84f32e44ac8578deba7c93a79028a34cd  xsp_top/6_final.gds
