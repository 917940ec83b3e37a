# release 3.0, the compact derivative: the commit whose layout was released (make VARIANT=compact) and the MD5 checksum of its final.def, the base of its later metal-only changes
commit 2ca701e8d32c14e60d02369ed3edb1e319f9495b
final_def_md5 e89fd4e0a220b42241cb2e4402c5c09e
