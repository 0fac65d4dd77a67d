# A README with broken references

Its picture lies in [the runs folder](../../runs/placement.png), which exists.
The record of the run is [runs/release-9.9.rst](../../runs/release-9.9.rst), which does not,
and the plan names doc/no_such_page.rst, which does not either.
