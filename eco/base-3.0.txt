# release 3.0, the compact derivative: the commit whose layout was released (make VARIANT=compact) and the MD5 checksum of its final.def, the base of its later metal-only changes
commit 0c0a1a5ee366f34c22133817e0424b1190327468
final_def_md5 177a24470dde0fa3e2dba5f3b09e49a8
