release	sdc	corner	kind	object	value	source
2.2	-	-	net	_08882_	1	build/eco2/final/mre.def
2.2	-	-	wiring	M2	15.3	build/eco2/final/mre.def
2.2	-	-	wiring	M2 patch	1	build/eco2/final/mre.def
2.2	-	-	wiring	M3	173.349	build/eco2/final/mre.def
2.2	-	-	wiring	M4	68.906	build/eco2/final/mre.def
2.2	-	-	wiring	M5	15.504	build/eco2/final/mre.def
2.2	-	-	wiring	V1	2	build/eco2/final/mre.def
2.2	-	-	wiring	V2	7	build/eco2/final/mre.def
2.2	-	-	wiring	V3	3	build/eco2/final/mre.def
2.2	-	-	wiring	V4	3	build/eco2/final/mre.def
2.2	-	-	branch	M2	15.3	build/eco2/final/mre.def
2.2	-	-	branch	M2 patch	1	build/eco2/final/mre.def
2.2	-	-	branch	M3	173.349	build/eco2/final/mre.def
2.2	-	-	branch	M4	68.906	build/eco2/final/mre.def
2.2	-	-	branch	M5	15.504	build/eco2/final/mre.def
2.2	-	-	branch	V1	2	build/eco2/final/mre.def
2.2	-	-	branch	V2	7	build/eco2/final/mre.def
2.2	-	-	branch	V3	3	build/eco2/final/mre.def
2.2	-	-	branch	V4	3	build/eco2/final/mre.def
2.2	-	-	shapes	all	32	build/eco2/final/mre.def
2.2	-	-	shapes	branch	32	build/eco2/final/mre.def
2.2	-	-	shapes	2.1 kept	0	build/eco2/final/mre.def
2.2	-	-	reference	shapes	26	build/flow/final/mre.def
2.2	mre_fast_func.sdc	slow	cap_ff	total	30.903	build/signoff/fast_eco2
2.2	mre_fast_func.sdc	slow	res_ohm	spare_c35_nor0/B	4302.7	build/signoff/fast_eco2
2.2	mre_fast_func.sdc	slow	res_ohm	spare_c38_nor1/B	3010.3	build/signoff/fast_eco2
2.2	mre_fast_func.sdc	slow	res_ohm	u_editor.cap_profile[53]/D	1073.4	build/signoff/fast_eco2
2.2	mre_fast_func.sdc	fast	cap_ff	total	30.903	build/signoff/fast_eco2
2.2	mre_fast_func.sdc	fast	res_ohm	spare_c35_nor0/B	4302.7	build/signoff/fast_eco2
2.2	mre_fast_func.sdc	fast	res_ohm	spare_c38_nor1/B	3010.3	build/signoff/fast_eco2
2.2	mre_fast_func.sdc	fast	res_ohm	u_editor.cap_profile[53]/D	1073.4	build/signoff/fast_eco2
