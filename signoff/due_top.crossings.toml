# Clock-domain and reset crossings of the top
