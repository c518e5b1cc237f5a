db93b2dda9797484fcd0b2bbb922b43db48a8e36d2ec96dfeeb738eb9ae25a79  xsp_slice/6_final.gds
ac9883044c282c19872db8b7d47ed697d5f89d45050efe5bc276811582b38d11  xsp_top/6_final.gds
