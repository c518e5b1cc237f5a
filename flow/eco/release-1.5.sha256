6a98ace4a028f012a350b10e68347bd4519666b5b7409d86fac96ecff06eb9bd  xsp_slice/6_final.gds
4db82f420c7b4481f043fb6996dc1bec5b424a5ea1bb127c7b9821967fcf7a09  xsp_top_eco/6_final.gds
b7b863a6fa4257243645369f931b8fd9f3ba0472b5d2bef7270f22c2424d82ef  grade-1100/xsp_slice/6_final.gds
bad28e56c42e9f084f93c051bf6665d13900084493ef507d9511af938fb6211d  grade-1100/xsp_top/6_final.gds
