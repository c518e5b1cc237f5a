6a98ace4a028f012a350b10e68347bd4519666b5b7409d86fac96ecff06eb9bd  xsp_slice/6_final.gds
4db82f420c7b4481f043fb6996dc1bec5b424a5ea1bb127c7b9821967fcf7a09  xsp_top_eco/6_final.gds
