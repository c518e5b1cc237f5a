6a98ace4a028f012a350b10e68347bd4519666b5b7409d86fac96ecff06eb9bd  xsp_slice/6_final.gds
a32e1a27f3bdd4c3671c9f7865a60f0fd4fd2eb283992f4694dbb7d2bc02f3e2  xsp_top/6_final.gds
