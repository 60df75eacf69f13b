# the top's detailed route on six threads: about 50,000 cells and four lane abstracts; the lane's
# four-thread run took 47 minutes at 33,000 cells and 16 GB, six threads 35 minutes at 22 GB
set route_threads 6
